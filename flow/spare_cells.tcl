# Spare cells are named spare_<column>_<row>_<cell>. A spare is held apart from the
# functional cells only while every input pin sits on a net driven by a tie cell of its own
# module, so a spare that a fix has connected is judged as a functional cell again.

proc spare_module {name} {
  if {[regexp {^(spare_\d+_\d+)_} $name -> module]} {
    return $module
  }
  return ""
}

# Returns 1 for a spare tie cell, or a spare whose inputs are all tied in its own module.
proc spare_tied {inst} {
  set module [spare_module [$inst getName]]
  if {$module eq ""} {
    return 0
  }
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    return 1
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set drivers [lmap driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver
    }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set tie [[lindex $drivers 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]] || [spare_module [$tie getName]] ne $module} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}
