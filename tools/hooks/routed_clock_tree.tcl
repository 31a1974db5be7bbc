# ROUTED CLOCK TREE
# The tree is balanced on estimated wires of one capacitance per micron. The
# routed clock nets carry 0.12 to 0.19 fF/um by their surroundings, so deep
# branches over sparse logic arrive early once extracted. The router's own
# repair evens the routed tree out on extracted wires. It is judged by skew
# alone: at 10 ns the data paths still fail here, before the routed timing
# repair, and rounds held against the worst slack stopped at 0.167 ns.
repair_clock_tree -max_skew $::routed_clock_skew_ns -no_timing -rounds 8 -more_rounds \
    -route_args [list -output_drc [report_file clock_route_drc.rpt]] \
    -extract_args [list -ext_model_file [env_value RCX_RULES]]
