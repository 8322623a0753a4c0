# usage: CHECK_DEF=placed.def SPOILED_DEF=out.def [SPOILED_CLUSTER=n07] openroad -exit tests/cases/spare_spoil.tcl
# deliberate test fault: one cluster of spare cells taken out, which leaves row points out of reach
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set cluster [expr {[info exists ::env(SPOILED_CLUSTER)] ? $::env(SPOILED_CLUSTER) : "n07"}]
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_${cluster}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} { error "no cluster $cluster in $::env(CHECK_DEF)" }
puts "removed $removed cells of cluster $cluster"
write_def $::env(SPOILED_DEF)
