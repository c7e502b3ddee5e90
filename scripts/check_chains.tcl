# usage: DEF=routed.def LEFS="tech.lef cells.lef.." CHAINS=scan_chains.txt openroad -exit -no_init scripts/check_chains.tcl
# Every failure is printed, and the script exits 1 after the last one.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_chains: $failures failures"
    exit 1
  }
  puts "check_chains: pass"
}

# inputs
foreach name {DEF LEFS CHAINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {!$failures} {
  foreach file [list $::env(DEF) $::env(CHAINS) {*}$::env(LEFS)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
}
if {$failures} {
  finish
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow spare_cells.tcl]

set block [ord::get_db_block]
set chain_count 16
set domain_order {cfg_clk core_clk}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [master_of $inst]
}

proc is_inverter {inst} {
  string match INV* [master_of $inst]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_lockup {inst} {
  expr {[string match DLL* [master_of $inst]] && [string match scan_lockup_* [$inst getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns the input port or the output pin (inst/pin) that drives the net through buffers
# and inverters, and the number of inverters passed. An undriven net gives no name.
proc source_of {net} {
  set inverters 0
  for {set step 0} {$net ne "NULL" && $step < 1000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      incr inverters
    } elseif {![is_buffer $inst]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverters]
    }
    set net [input_net $inst]
  }
  return [list "" $inverters]
}

proc described {source} {
  expr {$source eq "" ? "no driver" : $source}
}

# Returns the clock port behind a clock pin, through buffers, inverters and clock gates.
set clock_roots [dict create]
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set passed {}
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    lappend passed $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  foreach net $passed {
    dict set clock_roots $net $root
  }
  return $root
}

# Returns the clock net that the clock tree buffered for this pin, before its buffers.
proc clock_source_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [input_net [$driver getInst]]
  }
  return ""
}

# chain report
set listed [dict create]
set listed_chain [dict create]
set channel [open $::env(CHAINS)]
if {[gets $channel] ne "chain position instance cell clock"} {
  fail "$::env(CHAINS) does not begin with the line 'chain position instance cell clock'"
}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  if {![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> chain position name cell clock]} {
    fail "$::env(CHAINS) line $number cannot be read: $line"
    continue
  }
  scan $chain %d chain
  scan $position %d position
  if {$chain >= $chain_count} {
    fail "$::env(CHAINS) line $number is on chain $chain, beyond the $chain_count chains"
    continue
  }
  set expected [expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}]
  if {$position != $expected} {
    fail "$::env(CHAINS) line $number has position $position in chain $chain, expected $expected"
  }
  if {[dict exists $listed_chain $name]} {
    fail "$::env(CHAINS) lists $name twice, in chains [dict get $listed_chain $name] and $chain"
  }
  if {$clock ni $domain_order} {
    fail "$::env(CHAINS) line $number gives clock $clock, not one of $domain_order"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$::env(CHAINS) lists $name in chain $chain, which is not in the layout"
  } elseif {[string match DLL* $cell] ? ![is_lockup $inst] : !([string match SDF* $cell] && [is_scan_flop $inst])} {
    fail "$::env(CHAINS) lists $name as $cell, but the layout has [master_of $inst]"
  }
  dict lappend listed $chain [list $name $clock]
  dict set listed_chain $name $chain
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed $chain]} {
    fail "$::env(CHAINS) lists no chain $chain"
    dict set listed $chain {}
  }
}

# scan ports
set scan_ins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr scan_ins
  }
}
if {$scan_ins != $chain_count} {
  fail "the layout has $scan_ins scan_in ports, not $chain_count"
}

# synchronizers from the RTL
# The netlist is flat, so a cell belongs to an RTL instance when its name starts with the
# instance path, with any generate scopes between the levels.
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
set rtl_children [dict create]
foreach file [glob -nocomplain -directory $rtl_dir *.sv] {
  set channel [open $file]
  set text [regsub -all {//[^\n]*} [read $channel] ""]
  close $channel
  foreach unit [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {\mmodule\s+(\w+)(.*)} $unit -> parent body]} continue
    set children {}
    foreach {- child instance} [regexp -all -inline {(?:^|;|\mend|\mbegin(?:\s*:\s*\w+)?)\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(} $body] {
      lappend children $child $instance
    }
    dict set rtl_children $parent $children
  }
}
if {![dict exists $rtl_children [$block getName]]} {
  fail "no module [$block getName] in $rtl_dir"
}

proc rtl_paths {parent module} {
  global rtl_children
  set paths {}
  if {![dict exists $rtl_children $parent]} {
    return $paths
  }
  foreach {child instance} [dict get $rtl_children $parent] {
    if {$child eq $module} {
      lappend paths $instance
    } else {
      foreach path [rtl_paths $child $module] {
        lappend paths "$instance.$path"
      }
    }
  }
  return $paths
}

# Returns the flip-flops of each instance of a module, by instance prefix.
proc module_flops {module} {
  global block
  set scope {(?:\w+\\?\[\d+\\?\][./])*}
  set patterns [lmap path [rtl_paths [$block getName] $module] {
    string cat "^$scope" [join [split $path .] "\[./\]$scope"] {[./]}
  }]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    foreach pattern $patterns {
      if {[regexp -- $pattern [$inst getName] prefix]} {
        dict lappend members $prefix $inst
        break
      }
    }
  }
  return $members
}

set reset_flops [dict create]
dict for {prefix insts} [module_flops gmp_reset_sync] {
  foreach inst $insts {
    dict set reset_flops [$inst getName] 1
  }
}
if {![dict size $reset_flops]} {
  fail "no flip-flop of gmp_reset_sync found"
}

# first synchronizer stages
# A stage is first when no flip-flop of its own synchronizer feeds it within four gates.
# Buffers do not count as gates, because hold repair added them after the stitch.
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set net [input_net [$driver getInst]]
  }
  return $net
}

set first_stages [dict create]
set sync_flops 0
dict for {prefix insts} [module_flops gmp_sync] {
  set names [lmap inst $insts { $inst getName }]
  foreach inst $insts {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL"} continue
    incr sync_flops
    set fed 0
    set frontier [list [$d_pin getNet]]
    for {set depth 0} {$depth < 4 && !$fed} {incr depth} {
      set next {}
      foreach net $frontier {
        set net [behind_buffers $net]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[$source getName] in $names} {
          set fed 1
        } elseif {[[$source getMaster] findMTerm CLK] eq "NULL"} {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {!$fed} {
      dict set first_stages [$inst getName] 1
    }
  }
}
if {!$sync_flops} {
  fail "no flip-flop of gmp_sync found"
} elseif {![dict size $first_stages]} {
  fail "no first stage among the $sync_flops flip-flops of gmp_sync"
}

# register copies
# Where a register and the next one on its chain were both copied, the clone step can move
# the next one's scan input to the copy. A copy holds its original's state in shift, so a
# link from a copy is taken as a link from its original.
set copies {}
set original_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_copy\d+$} [$inst getName] -> original_name] || ![is_scan_flop $inst]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL" || ![is_scan_flop $original]} continue
  lappend copies $inst $original
  dict set original_of [$inst getName] $original_name
}

proc canonical {source} {
  global original_of
  if {[regexp {^(.*)/QN$} $source -> name] && [dict exists $original_of $name]} {
    return "[dict get $original_of $name]/QN"
  }
  return $source
}

# scan inputs and their sources
set successors [dict create]
set scan_sources [dict create]
set flops {}
set latches {}
set spares 0
set copy_links 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[spare_tied $inst]} {
      incr spares
      continue
    }
    set pin SI
  } elseif {[is_lockup $inst]} {
    set pin D
  } else {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set source ""
    set inverters 0
  } else {
    lassign [source_of $net] source inverters
  }
  set driven_by_copy [expr {[canonical $source] ne $source}]
  set source [canonical $source]
  dict set scan_sources $name [list $source $inverters]
  if {[dict exists $original_of $name]} continue
  incr copy_links $driven_by_copy
  if {$pin eq "SI"} {
    lappend flops $inst
  } else {
    lappend latches $inst
  }
  dict lappend successors $source [list $inst $inverters]
}

# traced chains
set on_chain [dict create]
set traced [dict create]
set inverter_pairs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [lmap entry [dict get $listed $chain] { lindex $entry 0 }]
  set members {}
  dict set traced $chain {}
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set source "scan_in\[$chain\]"
  while {[dict exists $successors $source]} {
    set next [dict get $successors $source]
    set pick [lindex $next 0]
    if {[llength $next] > 1} {
      fail "chain $chain forks after $source into [join [lmap entry $next { [lindex $entry 0] getName }] {, }]"
      foreach entry $next {
        if {[[lindex $entry 0] getName] eq [lindex $expected [llength $members]]} {
          set pick $entry
        }
      }
    }
    lassign $pick inst inverters
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain reaches $name again, which is already on chain [dict get $on_chain $name]"
      break
    }
    if {$inverters % 2} {
      fail "chain $chain passes an odd number of inverters ($inverters) from $source to $name, so its inversion differs from the report"
    } elseif {$inverters} {
      incr inverter_pairs
    }
    dict set on_chain $name $chain
    lappend members $inst
    set source "$name/[expr {[is_lockup $inst] ? "Q" : "QN"}]"
  }

  set out_net [$out_port getNet]
  lassign [expr {$out_net eq "NULL" ? {"" 0} : [source_of $out_net]}] end_source inverters
  if {$end_source ne $source} {
    fail "chain $chain ends at $source, but scan_out\[$chain\] is driven by [described $end_source]"
  } elseif {$inverters % 2} {
    fail "chain $chain passes an odd number of inverters ($inverters) from $source to scan_out\[$chain\], so its inversion differs from the report"
  }
  dict set traced $chain $members

  # order against the report
  set names [lmap inst $members { $inst getName }]
  set count [expr {max([llength $names], [llength $expected])}]
  for {set position 0} {$position < $count} {incr position} {
    set here [lindex $names $position]
    set there [lindex $expected $position]
    if {$here ne $there} {
      fail "chain $chain differs from the report at position $position:\
        [expr {$here eq "" ? "its end" : $here}] in the layout, [expr {$there eq "" ? "its end" : $there}] in the report"
      break
    }
  }

  set last [lindex $names end]
  if {[dict exists $first_stages $last]} {
    fail "chain $chain ends on first synchronizer stage $last"
  }
}

# lengths within one
set lengths {}
set chained 0
dict for {chain members} $traced {
  set length 0
  foreach inst $members {
    if {![is_lockup $inst]} {
      incr length
    }
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chain lengths differ by more than one: $lengths"
}

# every functional scan flip-flop on a chain
set missing 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $reset_flops $name] || [dict exists $on_chain $name]} continue
  if {[incr missing] <= 20} {
    fail "scan flip-flop $name is on no chain, its scan input comes from [described [lindex [dict get $scan_sources $name] 0]]"
  }
}
if {$missing > 20} {
  fail "[expr {$missing - 20}] more scan flip-flops are on no chain"
}
foreach inst $latches {
  if {![dict exists $on_chain [$inst getName]]} {
    fail "lockup latch [$inst getName] is on no chain"
  }
}
dict for {name -} $reset_flops {
  if {[dict exists $on_chain $name]} {
    fail "reset synchronizer $name is on chain [dict get $on_chain $name]"
  }
  if {[dict exists $listed_chain $name]} {
    fail "reset synchronizer $name is in chain [dict get $listed_chain $name] of the report"
  }
}

# register copies against their originals
foreach {copy original} $copies {
  set copy_clock [clock_source_net [$copy findITerm CLK]]
  set original_clock [clock_source_net [$original findITerm CLK]]
  if {$copy_clock ne $original_clock} {
    fail "register copy [$copy getName] is clocked from $copy_clock, its original from $original_clock"
  }
  set copy_source [dict get $scan_sources [$copy getName]]
  set original_source [dict get $scan_sources [$original getName]]
  if {[lindex $copy_source 0] ne [lindex $original_source 0]
      || [lindex $copy_source 1] % 2 != [lindex $original_source 1] % 2} {
    fail "register copy [$copy getName] takes its scan input from [described [lindex $copy_source 0]]\
      through [lindex $copy_source 1] inverters, its original from [described [lindex $original_source 0]]\
      through [lindex $original_source 1]"
  }
}

# scan enable
set enabled [lmap inst $flops {
  if {![dict exists $on_chain [$inst getName]]} continue
  set inst
}]
foreach {copy original} $copies {
  lappend enabled $copy
}
foreach inst $enabled {
  set net [[$inst findITerm SE] getNet]
  lassign [expr {$net eq "NULL" ? {"" 0} : [source_of $net]}] source inverters
  if {$source ne "scan_en" || $inverters % 2} {
    fail "[$inst getName]/SE is not on scan_en, it is driven by [described $source] through $inverters inverters"
  }
}

# clocks and lockup latches
# A chain holds its cfg_clk flip-flops first, and a latch joins the last of them to the
# first core_clk flip-flop.
set latch_count 0
dict for {chain members} $traced {
  set clocks [lmap inst $members { clock_root [$inst findITerm CLK] }]
  foreach inst $members clock $clocks entry [dict get $listed $chain] {
    if {$inst eq ""} break
    if {$clock ni $domain_order} {
      fail "[$inst getName] on chain $chain is clocked by [expr {$clock eq "" ? "no clock port" : $clock}]"
    } elseif {[lindex $entry 0] eq [$inst getName] && [lindex $entry 1] ne $clock} {
      fail "[$inst getName] on chain $chain is clocked by $clock, the report gives [lindex $entry 1]"
    }
  }

  set last_cfg -1
  set first_core -1
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[is_lockup [lindex $members $index]]} continue
    set clock [lindex $clocks $index]
    if {$clock eq "cfg_clk"} {
      set last_cfg $index
    } elseif {$clock eq "core_clk" && $first_core < 0} {
      set first_core $index
    }
  }
  set previous_flop ""
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[is_lockup $inst]} {
      incr latch_count
      set before [lindex $members $index-1]
      set after [lindex $members $index+1]
      if {$index == 0 || $before eq "" || [is_lockup $before] || $index - 1 != $last_cfg
          || $after eq "" || [is_lockup $after] || $index + 1 != $first_core} {
        fail "lockup latch [$inst getName] on chain $chain is not between the last cfg_clk and the first core_clk flip-flop"
      } elseif {[clock_source_net [$inst findITerm CLK]] ne [clock_source_net [$before findITerm CLK]]} {
        fail "lockup latch [$inst getName] is clocked from [clock_source_net [$inst findITerm CLK]],\
          not from [clock_source_net [$before findITerm CLK]] of [$before getName]"
      }
      set previous_flop ""
      continue
    }
    set clock [lindex $clocks $index]
    if {$previous_flop ne "" && [lindex $previous_flop 1] ne $clock} {
      fail "chain $chain joins [[lindex $previous_flop 0] getName] on [lindex $previous_flop 1]\
        to [$inst getName] on $clock without a lockup latch"
    }
    set previous_flop [list $inst $clock]
  }
}

puts "chains: $chain_count of $shortest to $longest flip-flops, $chained flip-flops chained, $latch_count lockup latches,\
  [expr {[llength $copies] / 2}] register copies, $spares tied spares, [dict size $first_stages] first synchronizer stages,\
  $inverter_pairs links through inverter pairs, $copy_links through register copies"
finish
