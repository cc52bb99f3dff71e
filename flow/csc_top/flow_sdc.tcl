# ============================================================================
# flow_sdc.tcl
# Functional constraints with the flow's scan settings
# ============================================================================

read_sdc constraints/csc_top/func.sdc

# The flow times shift paths at the functional period, so that every stage
# repairs their hold, and scan enable is left free. test_mode stays 0
# because its reset bypass has a bound only in the shift mode's SDC.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in both sign-off modes, so a setup check on it at the
# functional period has no meaning here. Its hold check stays.
set_false_path -setup -from [get_ports scan_en]

# A partition's Liberty view holds each input check as one margin, which no
# delay derate reaches, so it leaves out the 5% of the partition's own clock
# tree and input path that flat timing derates. The reset removal into
# u_strip1 read 0.072 ns of hold slack on the view and -0.008 ns flat at
# ff_n40C_1v95 (run 38), against a check of 0.833 ns. The flow raises the
# views' hold checks by 10%, which covers that, so that its hold repair
# leaves the flat margin. Sign-off reads the views unchanged.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */csc_strip]
