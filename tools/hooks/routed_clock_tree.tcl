# ROUTED CLOCK TREE
# The tree is balanced on estimated wires of one capacitance per micron. The
# routed clock nets carry 0.12 to 0.19 fF/um by their surroundings, so deep
# branches over sparse logic arrive early once extracted. The router's own
# repair evens the routed tree out on extracted wires.
repair_clock_tree -max_skew $::routed_clock_skew_ns \
    -route_args [list -output_drc [report_file clock_route_drc.rpt]] \
    -extract_args [list -ext_model_file [env_value RCX_RULES]]
