# usage: LEFS=".." LIBS=".." SDC=.. NETLIST=.. (SPEF=.. | DEF=.. PLATFORM_DIR=..)
#        FULL_VCD=.. IDLE_VCD=.. SCOPE=.. LIMIT_PCT=8 FULL_LIMIT_MW=18.63 openroad -exit -no_init scripts/idle_power.tcl
# Without SPEF the parasitics are estimated from the placement in DEF. Either limit may be
# none.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_verilog $::env(NETLIST)
  link_design gmp
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set parasitics "extracted from $::env(SPEF)"
} else {
  read_def $::env(DEF)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Returns the period in ps of a clock port in the activity, from its first two rising
# edges after the initial values.
proc activity_period {file scope port} {
  set channel [open $file]
  set path {}
  set code ""
  set scale 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
    } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
      lappend path $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set path [lrange $path 0 end-1]
    } elseif {$path eq $scope && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s} $line -> id name] && $name eq $port} {
      set code $id
    } elseif {[string match {$enddefinitions*} $line]} {
      break
    }
  }
  if {$code eq ""} {
    close $channel
    error "no $port in scope [join $scope /] of $file"
  }
  set now 0
  set started 0
  set rising {}
  while {[llength $rising] < 2 && [gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      set now [string range $line 1 end]
      incr started
    } elseif {$line eq "1$code" && $started > 1} {
      lappend rising $now
    }
  }
  close $channel
  if {[llength $rising] < 2} {
    error "fewer than two rising edges of $port in $file"
  }
  return [expr {([lindex $rising 1] - [lindex $rising 0]) * $scale}]
}

# activity against the SDC clock
# A workload run at another grade's period would be scaled by the wrong clock, so the
# check stops here before any figure is given.
set period [get_property [get_clocks core_clk] period]
set scope [split $::env(SCOPE) /]
set mismatch 0
foreach window {full idle} {
  set seen [activity_period $::env([string toupper $window]_VCD) $scope core_clk]
  puts [format "activity: core_clk period %.0f ps in the %s window, %.0f ps in the SDC" $seen $window $period]
  if {abs($seen - $period) > 1.0} {
    set mismatch 1
  }
}
if {$mismatch} {
  puts "activity: FAIL"
  exit 1
}

# Returns the power of the standard cells and of the memories in watts. The design's
# power comes in groups of four figures (internal, switching, leakage, total): the
# design, sequential, combinational, clock, macro and pad.
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set memories [lindex $groups 19]
  set pads [lindex $groups 23]
  return [list [expr {$total - $memories - $pads}] $memories]
}

set figures {}
foreach window {full idle} {
  read_vcd -scope $::env(SCOPE) $::env([string toupper $window]_VCD)
  report_power -digits 4
  if {$window eq "idle" && [info exists ::env(INSTANCE_REPORT)]} {
    report_power -instances [get_cells *] -digits 6 > $::env(INSTANCE_REPORT)
  }
  if {$window eq "full" && [info exists ::env(FULL_INSTANCE_REPORT)] && $::env(FULL_INSTANCE_REPORT) ne ""} {
    report_power -instances [get_cells *] -digits 6 > $::env(FULL_INSTANCE_REPORT)
  }
  lassign [cell_power] cells memories
  dict set figures $window $cells
  puts [format "%s load: standard cells %.3f mW, memories %.3f mW" $window [expr {$cells * 1e3}] [expr {$memories * 1e3}]]
}

set full_mw [expr {[dict get $figures full] * 1e3}]
set idle_mw [expr {[dict get $figures idle] * 1e3}]
set failed 0

set ratio [expr {100.0 * $idle_mw / $full_mw}]
set limit [expr {$::env(LIMIT_PCT) eq "none" ? "no limit" : "limit $::env(LIMIT_PCT)%"}]
puts [format "idle power: %.3f mW of %.3f mW at full load, %.1f%% (%s), parasitics %s" \
  $idle_mw $full_mw $ratio $limit $parasitics]
if {$::env(LIMIT_PCT) eq "none"} {
  puts "idle power: no limit at this corner"
} elseif {$ratio > $::env(LIMIT_PCT)} {
  puts "idle power: FAIL"
  set failed 1
} else {
  puts "idle power: pass"
}

set bound [expr {[info exists ::env(FULL_LIMIT_MW)] ? $::env(FULL_LIMIT_MW) : "none"}]
if {$bound eq "none"} {
  puts [format "full load: %.3f mW at a core_clk period of %.0f ps, no bound at this corner" $full_mw $period]
} elseif {$full_mw > $bound} {
  puts [format "full load: %.3f mW at a core_clk period of %.0f ps, bound %s mW" $full_mw $period $bound]
  puts "full load: FAIL"
  set failed 1
} else {
  puts [format "full load: %.3f mW at a core_clk period of %.0f ps, bound %s mW" $full_mw $period $bound]
  puts "full load: pass"
}
exit $failed
