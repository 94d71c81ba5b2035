proc fail {message} {
  puts "SETUP BREAKDOWN ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PATH REPORTS
# A path report is read line by line. Every line must be one of the known
# kinds, and each running time must equal the one before plus its delay, so
# a line that was not understood stops the run. Lines that start with # are
# notes, which the test inputs carry.
set number {-?[0-9]+(?:\.[0-9]+)?}

proc check_time {file line_number previous delay time} {
  if {abs($previous + $delay - $time) > 0.02} {
    fail "$file:$line_number: time $time is not $previous + $delay"
  }
}

proc read_paths {file} {
  if {![file isfile $file]} {
    fail "path report $file not found"
  }
  set handle [open $file]
  set paths {}
  set line_number 0
  set state none
  while {[gets $handle line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [regexp {^-+$} $text] || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      if {$state ne "none"} {
        lappend paths [finish_path [array get path] $file $line_number]
      }
      array unset path
      array set path [list start $name start_kind $kind end "" end_kind "" group "" stages {} \
        launch_edge "" launch "" capture_edge "" capture "" crpr 0.0 uncertainty 0.0 margin 0.0 check "" \
        arrival "" required "" slack "" section header time 0.0]
      set state path
      continue
    }
    if {$text eq "No paths found." && ($state eq "none" || $path(section) eq "done")} {
      continue
    }
    if {$state eq "none"} {
      fail "$file:$line_number: unparsed line: $text"
    }
    if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      set path(end) $name
      set path(end_kind) $kind
      continue
    }
    if {$path(section) eq "header"} {
      if {[regexp {^\((.*)\)$} $text -> kind]} {
        if {$path(end) eq ""} {
          set path(start_kind) $kind
        } else {
          set path(end_kind) $kind
        }
        continue
      }
      if {[regexp {^Path Group: (.*)$} $text -> path(group)]} {
        continue
      }
      if {[regexp {^Path Type: (max|min)$} $text]} {
        continue
      }
      if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $text]} {
        set path(section) launch
        continue
      }
      fail "$file:$line_number: unparsed header line: $text"
    }

    # clock edges start the launch and capture clock paths
    if {[regexp "^($::number)\\s+($::number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $text -> delay time clock]} {
      if {$path(section) eq "launch" && $path(launch_edge) eq ""} {
        set path(launch_edge) $time
      } elseif {$path(section) eq "arrived"} {
        set path(section) capture
        set path(capture_edge) $time
        set path(capture) $time
      } else {
        fail "$file:$line_number: clock edge out of place: $text"
      }
      set path(time) $time
      continue
    }
    if {[regexp "^($::number)\\s+($::number)\\s+clock (source latency|network delay \\((propagated|ideal)\\))$" \
        $text -> delay time]} {
      check_time $file $line_number $path(time) $delay $time
      set path(time) $time
      if {$path(section) eq "capture"} {
        set path(capture) $time
      }
      continue
    }

    # pins: a driver has fan-out and load, a load pin only slew and delay
    if {[regexp {^(.*\S)\s+([v^])\s+(\S+)\s+\((\S+)\)$} $text -> numbers edge pin cell]} {
      set values [regexp -all -inline {\S+} $numbers]
      foreach value $values {
        if {![string is double -strict $value]} {
          fail "$file:$line_number: unparsed pin line: $text"
        }
      }
      switch [llength $values] {
        5 {
          lassign $values fanout cap slew delay time
          set kind [expr {$cell eq "in" ? "port" : "cell"}]
        }
        3 {
          lassign $values slew delay time
          set fanout 0
          set kind wire
        }
        default {
          fail "$file:$line_number: unparsed pin line: $text"
        }
      }
      check_time $file $line_number $path(time) $delay $time
      set path(time) $time
      switch $path(section) {
        launch {
          set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
          if {$instance eq $path(start) && $kind eq "wire"} {
            set path(launch) $time
            set path(section) data
          }
        }
        data {
          lappend path(stages) [list $kind $delay $pin $cell $fanout]
        }
        capture {
          set path(capture) $time
        }
        default {
          fail "$file:$line_number: pin line out of place: $text"
        }
      }
      continue
    }
    if {[regexp "^($::number)\\s+($::number)\\s+(?:\[v^\]\\s+)?input external delay$" $text -> delay time]} {
      if {$path(section) ne "launch"} {
        fail "$file:$line_number: input delay out of place"
      }
      check_time $file $line_number $path(time) $delay $time
      set path(launch) $path(time)
      set path(section) data
      set path(time) $time
      lappend path(stages) [list external $delay "" "" 0]
      continue
    }
    if {[regexp "^($::number)\\s+data arrival time$" $text -> time]} {
      if {$path(section) eq "data"} {
        if {abs($time - $path(time)) > 0.02} {
          fail "$file:$line_number: arrival $time is not the last time $path(time)"
        }
        set path(arrival) $time
        set path(section) arrived
      } elseif {$path(section) ne "required"} {
        fail "$file:$line_number: arrival out of place"
      }
      continue
    }
    if {[regexp "^($::number)\\s+($::number)\\s+max_delay$" $text -> delay time]} {
      if {$path(section) ne "arrived"} {
        fail "$file:$line_number: max_delay out of place"
      }
      set path(section) capture
      set path(check) max_delay
      set path(capture_edge) $time
      set path(capture) $time
      set path(time) $time
      continue
    }
    if {[regexp "^($::number)\\s+($::number)\\s+(?:\[v^\]\\s+)?(clock uncertainty|clock reconvergence pessimism|library setup time|library recovery time|clock gating setup time|output external delay)$" \
        $text -> delay time what]} {
      if {$path(section) ne "capture"} {
        fail "$file:$line_number: $what out of place"
      }
      check_time $file $line_number $path(time) $delay $time
      set path(time) $time
      switch $what {
        "clock uncertainty" {set path(uncertainty) $delay}
        "clock reconvergence pessimism" {set path(crpr) $delay}
        default {
          set path(margin) $delay
          if {$path(check) ne "max_delay"} {
            set path(check) [dict get {"library setup time" setup "library recovery time" recovery
              "clock gating setup time" gating "output external delay" output} $what]
          }
        }
      }
      continue
    }
    if {[regexp "^($::number)\\s+data required time$" $text -> time]} {
      if {$path(section) eq "capture"} {
        if {abs($time - $path(time)) > 0.02} {
          fail "$file:$line_number: required $time is not the last time $path(time)"
        }
        set path(required) $time
        set path(section) required
      } elseif {$path(section) ne "required"} {
        fail "$file:$line_number: required time out of place"
      }
      continue
    }
    if {[regexp "^($::number)\\s+slack \\((VIOLATED|MET)\\)$" $text -> slack]} {
      if {$path(section) ne "required"} {
        fail "$file:$line_number: slack out of place"
      }
      if {abs($path(required) - $path(arrival) - $slack) > 0.02} {
        fail "$file:$line_number: slack $slack is not required minus arrival"
      }
      set path(slack) $slack
      set path(section) done
      continue
    }
    fail "$file:$line_number: unparsed line: $text"
  }
  close $handle
  if {$state ne "none"} {
    lappend paths [finish_path [array get path] $file $line_number]
  }
  return $paths
}

# The derived figures of one path. The skew is capture minus launch latency
# plus the reconvergence credit, since the credit takes the derates off the
# part of the two clock paths that they share.
proc finish_path {fields file line_number} {
  array set path $fields
  if {$path(section) ne "done"} {
    fail "$file:$line_number: path to $path(end) ends before its slack"
  }
  if {$path(launch) eq ""} {
    fail "$file:$line_number: no launch point found for the path from $path(start)"
  }
  if {$path(check) eq ""} {
    fail "$file:$line_number: no check found for the path to $path(end)"
  }
  set stages $path(stages)
  set last [lindex $stages end]
  if {[lindex $last 0] ne "wire"} {
    fail "$file:$line_number: the path to $path(end) does not end on a pin"
  }
  set path(pin) [lindex $last 2]
  set path(data) [expr {$path(arrival) - $path(launch)}]
  set launch_edge [expr {$path(launch_edge) eq "" ? 0.0 : $path(launch_edge)}]
  set path(launch_latency) [expr {$path(launch) - $launch_edge}]
  if {$path(check) eq "max_delay"} {
    set path(capture_latency) 0.0
    set path(skew) 0.0
  } else {
    set path(capture_latency) [expr {$path(capture) - $path(capture_edge)}]
    set path(skew) [expr {$path(capture_latency) + $path(crpr) - $path(launch_latency)}]
  }

  # fan-out, wire and logic along the data path
  set count [llength $stages]
  set wire 0.0
  set fanout_delay 0.0
  set logic 0
  set buffers 0
  set widest 0
  set sum 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $stages $index] kind delay pin cell fanout
    set sum [expr {$sum + $delay}]
    if {$kind eq "wire"} {
      set wire [expr {$wire + $delay}]
      continue
    }
    if {$kind ne "cell"} {
      continue
    }
    set widest [expr {max($widest, $fanout)}]
    set buffer [is_buffer $cell]
    if {$buffer} {
      incr buffers
    } elseif {$index > 0} {
      incr logic
    }
    set chained 0
    if {$buffer} {
      foreach step {-2 2} {
        set neighbour [lindex $stages [expr {$index + $step}]]
        if {[lindex $neighbour 0] eq "cell" && [is_buffer [lindex $neighbour 3]]} {
          set chained 1
        }
      }
    }
    if {$fanout > $::fanout_load_limit || $chained} {
      set net 0.0
      set next [lindex $stages [expr {$index + 1}]]
      if {[lindex $next 0] eq "wire"} {
        set net [lindex $next 1]
      }
      set fanout_delay [expr {$fanout_delay + $delay + $net}]
    }
  }
  if {abs($sum - $path(data)) > 0.02 * ($count + 1)} {
    fail "$file:$line_number: the stages of the path to $path(end) add up to $sum, not $path(data)"
  }
  set first [lsearch -index 0 -exact $stages cell]
  if {$first < 0} {
    set first [lsearch -index 0 -exact $stages port]
  }
  set path(start_pin) [lindex $stages $first 2]
  set path(start_delay) [lindex $stages $first 1]
  set path(start_wire) 0.0
  if {[lindex $stages [expr {$first + 1}] 0] eq "wire"} {
    set path(start_wire) [lindex $stages [expr {$first + 1}] 1]
  }
  set span [expr {max($path(data), 1.0)}]
  set path(wire_share) [expr {$wire / $span}]
  set path(fanout_share) [expr {$fanout_delay / $span}]
  set path(logic) $logic
  set path(buffers) $buffers
  set path(widest) $widest
  lassign [unit_of $path(end) $path(end_kind)] path(unit) path(part)

  if {$path(slack) < 0 && $path(skew) < $path(slack)} {
    set path(cause) "clock skew"
  } elseif {$path(fanout_share) >= $::fanout_share_limit} {
    set path(cause) "fan-out"
  } elseif {$path(wire_share) >= $::wire_share_limit} {
    set path(cause) wire
  } else {
    set path(cause) "logic depth"
  }
  array unset path stages
  return [array get path]
}

proc is_buffer {cell} {
  return [regexp {^(BUF|HB)[0-9x]} $cell]
}

# The unit is the top-level instance in the endpoint's name. Below it the
# part is the next level, with the register's bit index and synthesis suffix
# dropped when that level is the register itself.
proc unit_of {name kind} {
  if {[string match "*output port*" $kind]} {
    return [list (ports) $name]
  }
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return [list (top) $name]
  }
  set part [lindex $parts 1]
  if {[llength $parts] == 2} {
    regsub {[/$].*$} $part {} part
    regsub {(\[[0-9]+\])+$} $part {} part
  }
  return [list [lindex $parts 0] $part]
}

# CAUSE RULES
# A path is put down to clock skew when the skew alone is larger than its
# miss, then to fan-out when stages that drive more than 16 loads, or
# buffers next to other buffers, take a quarter of its data path (with the
# wires that they drive), then to wire when wires take a quarter, and to
# logic depth otherwise.
set fanout_load_limit 16
set fanout_share_limit 0.25
set wire_share_limit 0.25
set dominant_share 0.4

# PATH REPORT ALONE
# With TIMING_PATH_REPORT the script reads one saved path report and prints
# each path's figures, without a design. This is how the reader is tested.
if {[setting TIMING_PATH_REPORT] ne ""} {
  set paths [read_paths $::env(TIMING_PATH_REPORT)]
  if {![llength $paths]} {
    fail "no path found in $::env(TIMING_PATH_REPORT)"
  }
  foreach path $paths {
    dict with path {
      puts [format "setup-breakdown: %s slack %.2f ps, skew %.2f ps, fan-out %.0f%%, wire %.0f%%, %d logic stages, %s" \
        $pin $slack $skew [expr {100 * $fanout_share}] [expr {100 * $wire_share}] $logic $cause]
    }
  }
  puts "SETUP BREAKDOWN WRITTEN: [llength $paths] paths read from $::env(TIMING_PATH_REPORT)"
  exit 0
}

# INPUTS
set parasitics [setting TIMING_PARASITICS spef]
if {$parasitics ni {spef global_route extract}} {
  fail "TIMING_PARASITICS is '$parasitics', not spef, global_route or extract"
}
set spef [setting TIMING_SPEF]
if {$parasitics eq "spef" && $spef eq ""} {
  fail "no SPEF given (TIMING_SPEF), and TIMING_PARASITICS does not ask for global_route or extract"
}
if {$parasitics eq "spef" && ![file isfile $spef]} {
  fail "TIMING_SPEF $spef is no file"
}
foreach name {TIMING_DB PLATFORM_DIR CONSTRAINTS_DIR} {
  if {![file exists [setting $name]]} {
    fail "$name is not set or names no file"
  }
}
set design [setting TIMING_DB]
set platform $::env(PLATFORM_DIR)
set report_dir [setting TIMING_REPORT]
if {$report_dir eq ""} {
  fail "TIMING_REPORT is not set"
}
file mkdir $report_dir

# SLOW CORNER LIBRARIES
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
if {[catch {read_corner $platform SS $design} message]} {
  fail $message
}
set block [ord::get_db_block]
puts "setup-breakdown: database $design"

# PARASITICS
# They are in place before the SDC is read, because its port delays count
# from the mean clock arrival at the registers.
source $platform/setRC.tcl
switch $parasitics {
  spef {
    if {[catch {read_spef $spef} message]} {
      fail "cannot read $spef: $message"
    }
    set parasitics_text "read from $spef"
  }
  global_route {
    set guides [setting TIMING_GUIDES [file join [file dirname $design] route.guide]]
    if {![grt::have_routes]} {
      if {![file isfile $guides]} {
        fail "$design holds no global route and there is no guide file $guides"
      }
      if {[catch {read_guides $guides} message]} {
        fail "cannot read $guides: $message"
      }
    }
    if {![grt::have_routes]} {
      fail "no global route to estimate from in $design"
    }
    estimate_parasitics -global_routing
    set parasitics_text "estimated from the global route (an estimate, not an extraction)"
  }
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      fail "$design has no routed net to extract"
    }
    # The technology LEF gives the cuts no resistance. They take the via
    # values of the platform's setRC.tcl, in ohm.
    set handle [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
          fail "setRC.tcl names a cut $cut that the technology lacks"
        }
        $layer setResistance [expr {$kilohm * 1000.0}]
        incr cuts
      }
    }
    close $handle
    if {$cuts == 0} {
      fail "no via resistance found in $platform/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
      fail "extraction stopped: $message"
    }
    set extracted $report_dir/extracted.spef
    write_spef $extracted
    if {[catch {read_spef $extracted} message]} {
      fail "cannot read back $extracted: $message"
    }
    set parasitics_text "extracted in this run ($extracted)"
  }
}

# Clock tree dummy loads drive nothing, so a driver without parasitics is
# an error only where its net has a load.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set handle [open $report_dir/annotation.txt]
set unloaded 0
set loaded {}
set annotation_lines 0
while {[gets $handle line] >= 0} {
  incr annotation_lines
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    fail "unparsed line in $report_dir/annotation.txt: $line"
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    fail "unannotated driver $name is no instance pin"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
close $handle
if {$annotation_lines == 0} {
  fail "report_parasitic_annotation printed nothing"
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}
puts "setup-breakdown: parasitics $parasitics_text, $unloaded unloaded drivers without parasitics"

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CONSTRAINTS_DIR)/func.sdc} message]} {
  fail "cannot read func.sdc: $message"
}
foreach name {core_clk ring_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is missing"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
  if {![llength [all_registers -clock $name -edge_triggered]]} {
    fail "clock $name reaches no register"
  }
}

# FAILING ENDPOINTS
# One path for each endpoint. An endpoint that fails in two path groups
# keeps its worst path, and the count must equal the timer's.
proc by_slack {a b} {
  set x [dict get $a slack]
  set y [dict get $b slack]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}

set violations [sta::endpoint_violation_count max]
set endpoint_total [sta::endpoint_count]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set failing_report $report_dir/setup_failing.rpt
report_checks -path_delay max -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 2 \
  -group_path_count [expr {$violations + 10}] -endpoint_path_count 1 -slack_max 0 > $failing_report
set worst_by_pin {}
foreach path [read_paths $failing_report] {
  set slack [dict get $path slack]
  set pin [dict get $path pin]
  if {$slack < 0 && (![dict exists $worst_by_pin $pin] || $slack < [dict get $worst_by_pin $pin slack])} {
    dict set worst_by_pin $pin $path
  }
}
if {[dict size $worst_by_pin] != $violations} {
  fail "the path report holds [dict size $worst_by_pin] failing endpoints, the timer counts $violations"
}

set failing {}
set other_checks {}
dict for {pin path} $worst_by_pin {
  if {[dict get $path check] in {setup output gating}} {
    lappend failing $path
  } else {
    dict incr other_checks [dict get $path check]
  }
}
set failing [lsort -command by_slack $failing]
set setup_tns 0.0
set handle [open $report_dir/endpoints.tsv w]
puts $handle [join {endpoint unit part cause slack_ps launch_latency_ps capture_latency_ps crpr_ps skew_ps
  data_path_ps fanout_share wire_share logic_stages buffers widest_fanout check startpoint} \t]
foreach path $failing {
  dict with path {
    puts $handle [join [list $pin $unit $part $cause $slack [format %.2f $launch_latency] \
      [format %.2f $capture_latency] $crpr [format %.2f $skew] [format %.2f $data] [format %.3f $fanout_share] \
      [format %.3f $wire_share] $logic $buffers $widest $check $start] \t]
    set setup_tns [expr {$setup_tns + $slack}]
  }
}
close $handle

# BREAKDOWN TABLES
set causes {"clock skew" "fan-out" wire "logic depth"}

# {name {cause {count worst sum figure}}}, with the cause "all" for the whole group
proc tally {paths key} {
  set groups {}
  foreach path $paths {
    set name [dict get $path $key]
    set cause [dict get $path cause]
    set figure [dict get {"clock skew" skew "fan-out" fanout_share wire wire_share "logic depth" logic} $cause]
    foreach group [list $cause all] {
      if {[dict exists $groups $name $group]} {
        lassign [dict get $groups $name $group] count worst sum total
      } else {
        lassign {0 0.0 0.0 0.0} count worst sum total
      }
      set slack [dict get $path slack]
      dict set groups $name $group [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}] \
        [expr {$total + [dict get $path $figure]}]]
    }
  }
  return $groups
}

proc group_table {out title label groups total} {
  set names [lsort -real -index 1 [lmap name [dict keys $groups] {list $name [lindex [dict get $groups $name all] 2]}]]
  puts $out ""
  puts $out $title
  puts $out [format "%-36s %-12s %9s %9s %9s  %s" $label cause endpoints "worst ps" "TNS %" "mean of the cause's figure"]
  foreach entry $names {
    set name [lindex $entry 0]
    foreach cause [concat all $::causes] {
      if {![dict exists $groups $name $cause]} {
        continue
      }
      lassign [dict get $groups $name $cause] count worst sum figure
      set mean [expr {$figure / $count}]
      switch $cause {
        all {set text ""}
        "clock skew" {set text [format "skew %.1f ps" $mean]}
        "fan-out" {set text [format "fan-out share %.0f%%" [expr {100 * $mean}]]}
        wire {set text [format "wire share %.0f%%" [expr {100 * $mean}]]}
        "logic depth" {set text [format "%.1f logic stages" $mean]}
      }
      puts $out [format "%-36s %-12s %9d %9.1f %9.1f  %s" [expr {$cause eq "all" ? $name : ""}] $cause $count \
        $worst [expr {$total < 0 ? 100.0 * $sum / $total : 0.0}] $text]
    }
  }
}

set out [open $report_dir/breakdown.txt w]
puts $out "Setup at SS of $design, constraints/func.sdc"
puts $out "parasitics $parasitics_text"
puts $out [format "worst slack %.1f ps, TNS %.2f ns, %d of %d endpoints fail" $wns [expr {$tns / 1000.0}] \
  $violations $endpoint_total]
puts $out [format "setup checks: %d failing endpoints, TNS %.2f ns" [llength $failing] [expr {$setup_tns / 1000.0}]]
if {[dict size $other_checks]} {
  puts $out "other failing checks, left out of the tables: $other_checks"
}
puts $out ""
puts $out "Causes, taken in this order: clock skew when capture latency + CRPR - launch latency is below the slack;"
puts $out "fan-out when stages driving more than $fanout_load_limit loads, or buffers next to buffers, take\
  [expr {round(100 * $fanout_share_limit)}]% of the data path"
puts $out "with the nets that they drive; wire when wires take [expr {round(100 * $wire_share_limit)}]%; logic depth otherwise."

set units [tally $failing unit]
group_table $out "Failing setup endpoints by unit and cause" unit $units $setup_tns
set by_cause [tally [lmap path $failing {dict set path unit "all units"}] unit]
group_table $out "All units by cause" units $by_cause $setup_tns

# the unit and cause with the largest part of the TNS
set largest {}
dict for {name group} $units {
  dict for {cause figures} $group {
    if {$cause ne "all" && (![llength $largest] || [lindex $figures 2] < [lindex $largest 4])} {
      set largest [list $name $cause {*}$figures]
    }
  }
}

# The unit of the largest group, and any unit with at least 40% of the
# endpoints or of the TNS, is split by its next level.
dict for {name group} $units {
  lassign [dict get $group all] count worst sum
  if {$name eq [lindex $largest 0] || $count >= $dominant_share * [llength $failing] ||
      ($setup_tns < 0 && $sum <= $dominant_share * $setup_tns)} {
    set members [lmap path $failing {expr {[dict get $path unit] eq $name ? $path : [continue]}}]
    group_table $out "Failing setup endpoints of $name by its next level and cause" "next level" \
      [tally $members part] $setup_tns
  }
}

# CLOCK SKEW OF THE WORST PATHS
set worst_report $report_dir/setup_worst.rpt
report_checks -path_delay max -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 2 \
  -group_path_count 100 -endpoint_path_count 1 > $worst_report
set worst_paths [lmap path [read_paths $worst_report] {
  expr {[dict get $path check] in {setup output gating} ? $path : [continue]}
}]
set worst_paths [lrange [lsort -command by_slack $worst_paths] 0 99]
if {![llength $worst_paths]} {
  fail "no setup path found"
}
set handle [open $report_dir/worst_paths.tsv w]
puts $handle [join {rank slack_ps launch_latency_ps capture_latency_ps difference_ps crpr_ps skew_ps skew_share
  slack_without_skew_ps endpoint startpoint} \t]
set rank 0
set skew_sum 0.0
set difference_sum 0.0
set worst_skew 1e30
set worst_failing 0
set pass_without_skew 0
set share_sum 0.0
foreach path $worst_paths {
  incr rank
  dict with path {
    set difference [expr {$capture_latency - $launch_latency}]
    set without [expr {$slack - $skew}]
    set share [expr {$slack < 0 ? [format %.3f [expr {$skew / $slack}]] : "-"}]
    puts $handle [join [list $rank $slack [format %.2f $launch_latency] [format %.2f $capture_latency] \
      [format %.2f $difference] $crpr [format %.2f $skew] $share [format %.2f $without] $pin $start] \t]
    set skew_sum [expr {$skew_sum + $skew}]
    set difference_sum [expr {$difference_sum + $difference}]
    set worst_skew [expr {min($worst_skew, $skew)}]
    if {$slack < 0} {
      incr worst_failing
      set share_sum [expr {$share_sum + $skew / $slack}]
      if {$without >= 0} {
        incr pass_without_skew
      }
    }
  }
}
close $handle
set worst_count [llength $worst_paths]
puts $out ""
puts $out "Clock skew of the $worst_count worst setup paths (worst_paths.tsv)"
puts $out [format "mean capture minus launch latency %.1f ps, %.1f ps with the CRPR credit (skew)" \
  [expr {$difference_sum / $worst_count}] [expr {$skew_sum / $worst_count}]]
puts $out [format "worst skew %.1f ps" $worst_skew]
if {$worst_failing} {
  puts $out [format "%d of them fail; skew makes %.0f%% of their miss on average, and %d would pass with zero skew" \
    $worst_failing [expr {100.0 * $share_sum / $worst_failing}] $pass_without_skew]
}

# BANK READ PATH
# From the SRAM clock pin through the macro's access, the wire and the bank
# and point select to the lane register. The plan gives it 800 ps.
set rams {}
foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $cell]
  if {![regexp {^g_buf_(a|b)\[[0-6]\]\.} $name -> buffer]} {
    fail "SRAM $name belongs to neither buffer"
  }
  dict lappend rams buf_$buffer $cell
}
set bank_rows {}
foreach buffer {buf_a buf_b} {
  if {![dict exists $rams $buffer] || [llength [dict get $rams $buffer]] != 7} {
    fail "$buffer does not have 7 SRAMs"
  }
  set bank_report $report_dir/bank_read_$buffer.rpt
  file delete $bank_report
  foreach cell [dict get $rams $buffer] {
    report_checks -path_delay max -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 2 \
      -from $cell -group_path_count 1 -endpoint_path_count 1 >> $bank_report
  }
  set paths [read_paths $bank_report]
  if {[llength $paths] != 7} {
    fail "$bank_report holds [llength $paths] read paths, not one from each SRAM of $buffer"
  }
  foreach path $paths {
    dict with path {
      if {![regexp {^u_bank_xbar\.row_lane} $end]} {
        fail "the read path from $start ends at $end, not at a u_bank_xbar.row_lane register"
      }
      if {[string first $start/rd_out $start_pin] != 0} {
        fail "the read path from $start does not leave by rd_out"
      }
      lappend bank_rows [list $buffer $start $slack $launch_latency $start_delay $start_wire \
        [expr {$data - $start_delay - $start_wire}] $data [expr {-$margin}] $skew $end]
    }
  }
}

set handle [open $report_dir/bank_read.tsv w]
puts $handle [join {buffer sram slack_ps sram_clock_ps access_ps wire_ps mux_select_ps path_ps setup_ps skew_ps
  endpoint} \t]
foreach row $bank_rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $handle

puts $out ""
puts $out "Bank read path, SRAM clock pin to the lane register (bank_read.tsv has each SRAM)"
puts $out [format "%-6s %9s %8s %8s %8s %9s %8s  %-24s %s" buffer "slack ps" "access" "wire" "mux" "path" "skew" \
  sram endpoint]
set buffer_lines {}
foreach buffer {buf_a buf_b} {
  set rows [lsort -real -index 2 [lsearch -all -inline -index 0 -exact $bank_rows $buffer]]
  lassign [lindex $rows 0] name ram slack clock access wire mux data setup skew end
  puts $out [format "%-6s %9.1f %8.1f %8.1f %8.1f %9.1f %8.1f  %-24s %s" $buffer $slack $access $wire $mux $data \
    $skew $ram $end]
  lappend buffer_lines [format "%s %.1f ps at %s (from %s, path %.1f of 800 ps)" $buffer $slack $end $ram $data]
}
close $out

# SUMMARY
puts [format "setup-breakdown: worst slack %.1f ps, TNS %.2f ns, %d of %d endpoints fail" $wns [expr {$tns / 1000.0}] \
  $violations $endpoint_total]
dict for {cause figures} [dict get $by_cause "all units"] {
  if {$cause ne "all"} {
    lassign $figures count worst sum
    puts [format "setup-breakdown: %-12s %5d endpoints, worst %.1f ps, %.1f%% of the TNS" $cause $count $worst \
      [expr {$setup_tns < 0 ? 100.0 * $sum / $setup_tns : 0.0}]]
  }
}
if {[llength $largest]} {
  lassign $largest name cause count worst sum
  puts [format "setup-breakdown: largest group %s by %s, %d endpoints, worst %.1f ps, %.1f%% of the TNS" $name $cause \
    $count $worst [expr {100.0 * $sum / $setup_tns}]]
}
if {$worst_failing} {
  puts [format "setup-breakdown: worst %d paths, mean skew %.1f ps, worst %.1f ps, %d of %d failing pass with zero skew" \
    $worst_count [expr {$skew_sum / $worst_count}] $worst_skew $pass_without_skew $worst_failing]
}
foreach line $buffer_lines {
  puts "setup-breakdown: bank read $line"
}
puts "SETUP BREAKDOWN WRITTEN: $report_dir/breakdown.txt"
