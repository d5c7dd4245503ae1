# The tree is balanced on placement estimates. On the routed and extracted top, one branch of a strip can arrive well
# after the others (a repeater that the slew repair put on its trunk adds a stage), which spreads the strip's
# retiming registers against the engine's edge registers. In each domain, every branch of the retiming registers that
# arrives more than the tolerance before the domain's latest branch gets a buffer ahead of it, and the engine's clock
# pin gets one when its edge registers lead the latest branch by more than the engine lead.
proc balance_strips {tolerance engine_lead buffer} {
  set block [ord::get_db_block]
  foreach domain {0 1 2 3} {
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {![string match u_retime${domain}.* [$inst getName]]} continue
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
      set leaf ""
      foreach iterm [[$clk getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
      }
      if {$leaf eq ""} continue
      set branch ""
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
      }
      set arrival [clock_arrival slow [get_pins [$clk getName /]]]
      if {$branch ne "" && $arrival ne ""} { dict lappend groups [$branch getName] $arrival }
    }
    if {![dict size $groups]} { error "clock: no branch reaches the retiming registers of domain $domain" }

    set means [dict create]
    dict for {name arrivals} $groups {
      dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set delayed 0
    dict for {name mean} $means {
      if {$mean >= $latest - $tolerance} continue
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/A] -buffer_name strip_delay_$domain \
        -net_name strip_delay_${domain}_net
      incr delayed
    }
    set edge [expr {[clock_arrival slow [get_pins u_engine$domain/clk]] + [engine_insertion slow]}]
    puts [format "clock: domain %d, %d branches, the latest at %.3f ns, %d delayed; engine edges at %.3f ns" \
      $domain [dict size $means] $latest $delayed $edge]
    if {$latest - $edge > $engine_lead} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins u_engine$domain/clk] -buffer_name engine_clock_delay_$domain \
        -net_name engine_clock_delay_${domain}_net
      puts "clock: u_engine$domain's clock pin delayed"
    }
  }
}
