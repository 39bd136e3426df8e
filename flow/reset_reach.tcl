# Reset reach: every flop and clock gate that a reset pin reaches within a
# clock cycle in functional mode. Run by OpenSTA (sta -exit) on a gate-level
# netlist.
#
# A reset may fall at any time. A flop or a clock gate enable that samples a
# signal which the pin changes between edges can take a different decision from
# its neighbours at the same edge, or go metastable, so in functional mode each
# reset pin may reach only the first flop of its own synchronizer, which
# samples it on an edge of its clock (Specification, Clocks and resets). The
# paths through the asynchronous set and clear arcs of flops are traced too.
#
# Environment:
#   REACH_NETLIST  the gate-level netlist
#   REACH_TOP      its top module
#   REACH_LIBS     the Liberty files, space separated
#   REACH_PORTS    reset:clock:period_ps items, space separated
#   REACH_REPORT   the report written, one line per endpoint
#   REACH_SPEF     optional: the netlist's parasitics, read with the clocks
#                  propagated, for the settle figure below
#
# It also prints, for each synchronizer flop reached, the worst slack of the
# paths that the flop launches: the time that its output has to settle after
# an edge that meets the fall of the pin. That figure judges nothing here;
# sign-off times those paths.
# Prints RESET REACH PASS or RESET REACH FAIL and exits 1 on a fail. A netlist
# that does not link, a reset or clock port that is missing, or a reset that
# reaches nothing at all is a fail.

proc reach_fail {message} {
  puts "RESET REACH FAIL: $message"
  exit 1
}

foreach name {REACH_NETLIST REACH_TOP REACH_LIBS REACH_PORTS REACH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    reach_fail "$name is not set"
  }
}

foreach lib $::env(REACH_LIBS) {
  if {![file exists $lib]} {
    reach_fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(REACH_NETLIST)]} {
  reach_fail "no netlist $::env(REACH_NETLIST)"
}
read_verilog $::env(REACH_NETLIST)
if {[catch {link_design $::env(REACH_TOP)} message]} {
  reach_fail "the netlist does not link: $message"
}

# functional mode
foreach port {test_mode scan_en} {
  if {[llength [get_ports -quiet $port]] == 1} {
    set_case_analysis 0 [get_ports $port]
  }
}

set items {}
foreach item $::env(REACH_PORTS) {
  lassign [split $item :] reset clock period
  if {[llength [get_ports -quiet $reset]] != 1} {
    reach_fail "no reset port $reset"
  }
  if {[llength [get_ports -quiet $clock]] != 1} {
    reach_fail "no clock port $clock"
  }
  create_clock -name $clock -period $period [get_ports $clock]
  set_input_delay -clock $clock 0 [get_ports $reset]
  lappend items $reset $clock
}
if {[info exists ::env(REACH_SPEF)] && $::env(REACH_SPEF) ne ""} {
  if {![file exists $::env(REACH_SPEF)]} {
    reach_fail "no parasitics $::env(REACH_SPEF)"
  }
  read_spef $::env(REACH_SPEF)
  set_propagated_clock [all_clocks]
}
set clocks [all_clocks]
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups
}

# trace through the asynchronous set and clear of flops as well
set sta_preset_clear_arcs_enabled 1

# the first flop of a reset synchronizer: u_reset_sync.sample_q in each domain
set allowed {(^|[./])u_reset_sync[./]sample_q}

set report [open $::env(REACH_REPORT) w]
puts $report "reset\tendpoint\tslack_ps\tverdict"
set failed 0
set synchronizers {}
foreach {reset clock} $items {
  set ends [find_timing_paths -from [get_ports $reset] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  set bad 0
  foreach path_end $ends {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[$pin is_top_level_port]} {
      set instance_name ""
    } else {
      set instance_name [get_full_name [$pin instance]]
    }
    if {$instance_name ne "" && [regexp $allowed $instance_name]} {
      set verdict synchronizer
      lappend synchronizers $reset $instance_name
    } else {
      set verdict "not a synchronizer flop"
      incr bad
    }
    puts $report [format "%s\t%s\t%.1f\t%s" $reset $name $slack $verdict]
    incr count
  }
  # an endpoint without a check (an output port, a latch data pin) is listed too
  set loose [find_timing_paths -from [get_ports $reset] -path_delay max -unconstrained \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $loose {
    if {[$path_end is_unconstrained]} {
      puts $report [format "%s\t%s\t-\tunconstrained, not a synchronizer flop" $reset [get_full_name [$path_end pin]]]
      incr bad
      incr count
    }
  }
  puts [format "%s: %d endpoints within a %s cycle, %d not a synchronizer flop" $reset $count $clock $bad]

  if {$count == 0} {
    puts "$reset reaches no flop at all"
    incr failed
  }
  incr failed $bad
}
close $report

# each search below ends the path objects of the one before, so the flops
# were named first
foreach {reset flop} $synchronizers {
  set launched [find_timing_paths -from [get_cells $flop] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $launched] == 1} {
    set path_end [lindex $launched 0]
    puts [format "%s: settle time of %s %.1f ps, the worst slack of the paths that it launches, to %s" \
            $reset $flop [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}

if {$failed} {
  reach_fail "$failed endpoints, listed in $::env(REACH_REPORT)"
}
puts "RESET REACH PASS"
exit 0
