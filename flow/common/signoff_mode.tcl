# SIGN-OFF MODE AFTER REPAIR
# The flow's SDC leaves scan_en and test_mode free, so that repair sees the
# scan paths of both modes, and sign-off holds both at 0 in func mode. Once
# the last repair has run, the SDC written for routing and the final reports
# holds them as sign-off does, or scan_en into the scan flops' SE pins, which
# no sign-off mode times, would read as the worst path.
set_case_analysis 0 [get_ports {scan_en test_mode}]
