# The post-CTS layout without the clock buffer chain in front of clk_cfg
source [file join [file dirname [info script]] .. .. flow wittenoom_mod setup.tcl]
load_stage 10_post_cts
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_cfg_delay* [$inst getName]]} {
    lappend chain [$inst getName]
  }
}
if {![llength $chain]} {
  error "no clk_cfg chain in 10_post_cts"
}
remove_buffers $chain
puts "removed [llength $chain] buffers of the clk_cfg chain"
write_db $::env(CASE_OUTPUT)
