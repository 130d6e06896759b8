# ---------------------------------------------------------------
# routing.tcl: detailed route and the antenna rounds after it,
# shared by the route and ECO stages
# ---------------------------------------------------------------

# Signals stay on Metal2 to Metal5 (set_routing_layers), below the
# grid's TopMetal layers; cell pins are reached on Metal1
proc route_all {tag} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route \
        -output_drc $::reports/${tag}_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
}

# Antennas left by the routed wires: diodes beside the gates, with the
# fill taken out so that they can be legalized, then the router again
# on the nets that changed. Each round reruns the router's first passes.
proc repair_routed_antennas {tag {rounds 3}} {
    set round 0
    while {[check_antennas] > 0 && $round < $rounds} {
        incr round
        puts "flow: antenna repair round $round"
        remove_fillers
        # Overflow stays over the macros, where global routing gives
        # Metal5 no room, so the repair's incremental global route needs
        # -allow_congestion as at the global-route stage (run r14 stopped
        # here with GRT-0232 in its first round).
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        check_placement -verbose
        global_connect
        route_all $tag
    }
    check_antennas -report_file $::reports/${tag}_antenna.rpt
}
