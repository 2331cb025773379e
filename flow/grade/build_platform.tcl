#!/usr/bin/env tclsh
# Run-time copy of the ASAP7 platform under the grade, written to the folder given as the argument

set here [file dirname [file normalize [info script]]]
source $here/grade.tcl

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set kit $flow_home/platforms/asap7
set out [file join [pwd] [lindex $argv 0]]

file delete -force $out
file mkdir $out/lib $out/lef $out/gds

set limits [list -v data=$grade::max_transition_data -v clock=$grade::max_transition_clock -f $here/liberty_limits.awk]
set tags {LVT L RVT R SLVT SL}

# Standard cells, unzipped, with the grade's slew limits
set libs {}
foreach corner $grade::corners {
  set files {}
  foreach flavour $grade::flavours {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set name asap7sc7p5t_${part}_${flavour}_${corner}_nldm_${date}.lib
      set source $kit/lib/NLDM/$name
      if {[file exists $source.gz]} {
        exec zcat $source.gz | awk {*}$limits > $out/lib/$name
      } else {
        exec awk {*}$limits $source > $out/lib/$name
      }
      lappend files $out/lib/$name
    }
  }
  dict set libs $corner $files
}

# SRAM views, typical only and in ns
set macro_libs {}
set macro_lefs {}
foreach name $grade::typical_view_macros {
  exec awk {*}$limits $kit/lib/NLDM/$name.lib > $out/lib/$name.lib
  file link -symbolic $out/lef/$name.lef $kit/lef/$name.lef
  lappend macro_libs $out/lib/$name.lib
  lappend macro_lefs $out/lef/$name.lef
}

# Layout views, unchanged
set tech_lef $out/lef/asap7_tech_1x_201209.lef
file link -symbolic $tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set gds {}
foreach flavour $grade::flavours {
  set tag [dict get $tags $flavour]
  set lef asap7sc7p5t_28_${tag}_1x_220121a.lef
  file link -symbolic $out/lef/$lef $kit/lef/$lef
  lappend cell_lefs $out/lef/$lef
  set layout asap7sc7p5t_28_${tag}_220121a.gds
  file link -symbolic $out/gds/$layout $kit/gds/$layout
  lappend gds $out/gds/$layout
}

# File lists for the flow
set manifest [open $out/platform.tcl w]
puts $manifest "# Written by flow/grade/build_platform.tcl"
puts $manifest "namespace eval platform {"
foreach {key value} [list dir $out kit $kit tech_lef $tech_lef cell_lefs $cell_lefs macro_lefs $macro_lefs \
                         gds $gds libs $libs macro_libs $macro_libs] {
  puts $manifest "  variable $key [list $value]"
}
puts $manifest "}"
close $manifest
