# Bad copies of some hand-off views, for the negative views check
#
#   python3 tests/cases/views_break.py GOOD_VIEWS BAD_VIEWS
#
# BAD_VIEWS holds links to the good views, and these are replaced: the
# abstract with cov_data[5] moved 0.144 um east and line_data[3] renamed
# line_data[128], the func SDC with cov_ready named cov_readyy in one command,
# the FF SPEF cut after half of its nets, and an empty TT model.

import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])


def replace(name, data):
    target = bad / name
    target.unlink(missing_ok=True)
    target.write_bytes(data)


def shifted(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x0 + 0.144:.3f} {y0:.3f} {x1 + 0.144:.3f} {y1:.3f} ;"


text = (good / "line_coverage.lef").read_text()
pin = re.search(r"  PIN cov_data\[5\]\n.*?  END cov_data\[5\]\n", text, re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, pin.group(0), count=1)
text = text.replace(pin.group(0), moved)
text = text.replace("PIN line_data[3]\n", "PIN line_data[128]\n").replace("END line_data[3]\n", "END line_data[128]\n")
replace("line_coverage.lef", text.encode())

text = (good / "line_coverage_func.sdc").read_text()
if "[get_ports {cov_ready}]" not in text:
    sys.exit("the func SDC has no command on cov_ready")
replace("line_coverage_func.sdc", text.replace("[get_ports {cov_ready}]", "[get_ports {cov_readyy}]", 1).encode())

data = (good / "line_coverage_FF.spef").read_bytes()
nets = [match.start() for match in re.finditer(rb"^\*D_NET ", data, re.M)]
replace("line_coverage_FF.spef", data[:nets[len(nets) // 2]])

replace("line_coverage_TT.lib", b"")
