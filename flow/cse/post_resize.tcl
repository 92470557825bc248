# Setup repair before detailed placement

# The flow repairs timing only once the clock tree is built. After global
# placement the input-ready cone (replay bank state through the feeder into
# u_axis_in and u_config) and the reset fan-out to the far tiles miss setup by
# about 100 ps, so they are repaired here and legalized by the next step.
# Repair sees the functional mode: the flow's own reading of the SDC leaves
# scan_en free, which would time every scan enable pin at the functional period
# and bury the repair in buffers on the scan enable tree. The next step reads
# its SDC afresh.
set ::env(CSE_MODE) func
read_sdc $::env(CSE_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT)
unset ::env(CSE_MODE)
