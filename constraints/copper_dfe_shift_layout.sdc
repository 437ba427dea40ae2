source constraints/copper_dfe_shift.sdc

# The layout times shift with scan_en held at 1 on the scan flops alone. OpenSTA passes no rising
# edge through an integrated clock gate whose SE or ENA is held at 1, so with the port held, as in
# sign-off's shift mode, every register behind a gate would go untimed and unrepaired in the layout.
# The gates' SE pins stay free, which times them as if their enables were open.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
