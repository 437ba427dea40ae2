source constraints/copper_dfe_shift.sdc

# Sign-off's shift mode holds scan_en at 1, and the layout holds only the scan flops' SE pins. Both
# timers clock every register through the gates either way (r23: 10,596 register clock pins in
# shift, 3,471 behind gates, with the port held or free), so leaving the port free adds the paths
# from scan_en to the gates' test inputs, which the layout then repairs as well. The macro gates'
# outputs stay held at 0 by the case in the file above.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
