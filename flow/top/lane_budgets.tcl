# Lane output budgets in the top's timing

# Hold the lane outputs to their budget
# The lane views give each output its true clock-to-output delay, which leaves every leg outside a
# lane 4 ns or more of top slack, so no repair looked at these legs and release 1.1 ended with
# u_lane3/wr1_valid 2 ps over its 6.0 ns output budget. Each output arc from the lane clock pin is
# set instead to the latest arrival that the budget allows: the lane's mean insertion from its view
# plus the period, less the setup uncertainty and the output budget, divided by the 5% late derate
# that the timer applies to it. The top's setup slack on a leg is then its margin on the budget less
# the given margin. The views' true arcs stay in sign-off, the flat check and the hand-off.
# lane_internal_latency comes from the top's clock procedures.
proc hold_lane_budgets {margin} {
  global session_corners
  set period [get_property [get_clocks clk] period]
  set uncertainty 0.4
  set output_budget 6.0
  set lanes [get_cells -filter "ref_name == lpe_lane" *]
  foreach corner $session_corners {
    set insertion [dict get [lane_internal_latency $corner] mean]
    set arc [expr {($insertion + $period - $uncertainty - ($output_budget - $margin)) / 1.05}]
    set count 0
    foreach lane $lanes {
      set clock_pin [get_pins [get_full_name $lane]/clk]
      foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
        set_assigned_delay -cell -max -scene $corner -from $clock_pin -to $pin $arc
        incr count
      }
    }
    puts [format "lane_budgets: %d lane outputs held to %.3f ns from the lane clock pin at %s, %.2f ns margin" \
      $count $arc $corner $margin]
  }
}
