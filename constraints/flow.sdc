# line_coverage, flow constraints (ps, fF)
# The functional constraints with the scan enable left free. The flow then
# sees the shift paths from each flop to the next one's scan input and
# repairs their hold, which the shift mode checks at sign-off.
source $::env(BLOCK_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Shift mode times scan_in against the first flop of its chain, so the flow
# repairs that hold path although the functional constraints leave it out.
reset_path -hold -from [get_ports {scan_in[*]}]
