# Synthesis at the slow corner

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(ASAP7_PLATFORM)
set slvt_limit $::env(SYNTH_SLVT_PERCENT)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis of $top into $out"

# Macros of each level, and the partition that the top takes as a hardened block
set macros [dict get {pe_cluster {fakeram_256x64} vision_array {fakeram7_2048x39 fakeregfile_128x64}} $top]
set boxes [dict get {pe_cluster {} vision_array {pe_cluster}} $top]

# Read LVT first, which sets the units and alone gives flip-flops and clock gates, then SLVT logic
set libraries {}
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
}

# Read the macros last, since their Liberty is in other units
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# Bar the platform's weak cells, the scan flip-flops that a later step swaps in, and the
# flip-flops whose Q output has no scan twin. Clock gates stay where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Read the wires of the metal stack
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
read_lef $lefs

# Read the design
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top $sources

# Keep every register of the RTL under its own name and polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each PE a unit whose cells carry its name, so that the floorplan can fence it
if {$top eq "pe_cluster"} {
    set_keep_hierarchy -across pe
}

# Keep the revision tie cells and their nets, so that the read logic takes each bit from
# its own cell and metal alone can flip it
if {$top eq "vision_array"} {
    set revision_ties [get_cells u_csr.u_revision*.tie.u_cell]
    if {[llength $revision_ties] != 16} {
        error "found [llength $revision_ties] revision tie cells, not 16"
    }
    set_dont_touch $revision_ties
    set_dont_touch [get_nets u_csr.revision*]
}

# Constrain
read_sdc -read_dir /opt/signoff $sdc

# Count port budgets from the registers' clock, as sign-off does, and not from the clock port
set_clock_latency 0 [all_clocks]

# Leave 5% more derate than layout, for what placement and the clock tree lose
set_layout_estimate -figures {derate 0.05}

# Build
synthesize -effort high -stages $out/stages
write_hints $out/hints

# Report
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/design_rules.txt

# Count the cells by kind, and hold the share of SLVT cells to its limit
set counts [dict create total 0 logic 0 slvt 0 registers 0 buffers 0 ties 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
    if {[lsearch -exact [concat $macros $boxes] $master] >= 0} {
        dict incr counts macros
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr counts registers
    }
}
set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]
set report [open $out/counts.txt w]
dict for {kind count} $counts {
    puts $report "$kind $count"
}
puts $report [format "slvt_percent %.1f" $share]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report
puts "cells [dict get $counts total], logic [dict get $counts logic], SLVT [format %.1f $share]%, worst slack [format %.1f [worst_slack -max]] ps"
if {$share > $slvt_limit} {
    error "SLVT cells are [format %.1f $share]% of all cells, over the limit of $slvt_limit%"
}

# Write the netlist and the reference for the equivalence check
file mkdir $out/reference
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference/$top.found $out/reference/$top.v

# Write the equivalence job, to be run in the folder above its inputs
set here [file tail $out]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$here/reference/$top.v', '$here/reference/$top.v.boxes'\]"
puts $job "  - \['$here/$top.v', '$here/reference/$top.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['[join $clocks {', '}]'\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "hints: \['$here/stages'\]"
puts $job "threads: $::env(SYNTH_THREADS)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$here/eqcheck.json'"
close $job
