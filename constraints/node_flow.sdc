# ==========================================================================
# node_flow.sdc  Layout constraints of stilbite_node
# ==========================================================================

source [file join [file dirname [info script]] node_func.sdc]

# scan_en is left free during layout, so that repair also sees the shift
# paths through the scan multiplexers and fixes their hold.
unset_case_analysis [get_ports scan_en]
# scan_en itself is constant in both sign-off modes, so only its slew and
# load are repaired.
set_false_path -from [get_ports scan_en]
