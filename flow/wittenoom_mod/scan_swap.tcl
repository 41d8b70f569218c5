# Every flip-flop becomes its scan twin (dfrtp -> sdfrtp, edfxtp -> sedfxtp)

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched, SCE sits on scan_en, its final net, and SCD
# on the flop's own output, so the flop holds its state while shifting and
# no tie cells are spent on pins that stitching reconnects.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} [$master getName] -> prefix base drive]} {
    continue
  }
  set twin [$db findMaster ${prefix}s${base}_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster ${prefix}s${base}_1]
  }
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
  } elseif {[dict exists $nets Q_N]} {
    [$scan_inst findITerm SCD] connect [dict get $nets Q_N]
  } else {
    # a flop kept without loads has no output net to hold
    [$scan_inst findITerm SCD] connect $scan_enable
  }
  dict incr counts "[$master getName] -> [$twin getName]"
  incr swapped
}

dict for {pair count} $counts {
  puts [format "scan swap %-60s %6d" $pair $count]
}
puts "scan swap: $swapped flip-flops"

save_stage 2_scan_swap
