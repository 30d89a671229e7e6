# After synthesis: the flow's copy of the constraints leaves scan_en and
# test_mode free. Under case analysis their nets would get no buffers (each
# reaches thousands of pins) and the shift paths no hold repair; sign-off reads
# the committed constraints, which hold them in each mode.

unset_case_analysis [get_ports {scan_en test_mode}]
