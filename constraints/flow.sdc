# line_coverage, flow constraints (ps, fF)
# The functional constraints with the scan enable left free. The flow then
# sees the shift paths from each flop to the next one's scan input and
# repairs their hold, which the shift mode checks at sign-off.
# Shift mode times scan_in against the first flop of its chain, so the flow
# keeps that hold path, which the functional constraints leave out, and
# repairs it.
set ::scan_in_hold 1
source $::env(BLOCK_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
