# usage: DEF=routed.def LEFS=".." MODULES="spare_3_0 .." OUTPUT=out.def openroad -exit -no_init tests/cases/spares_removed.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

foreach module $::env(MODULES) {
  set cells [lmap inst [$block getInsts] {
    if {![string match ${module}_* [$inst getName]]} continue
    set inst
  }]
  if {![llength $cells]} {
    error "no cell of module $module"
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match ${module}_zero_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "removed $module, [llength $cells] cells"
}

write_def $::env(OUTPUT)
