# Parasitic correlation with sign-off

proc fail {message} {
    puts stderr "Error: correlate_parasitics: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

proc readable {file} {
    if {![file isfile $file] || ![file readable $file]} { fail "missing file $file" }
    return $file
}

proc contents {file} {
    set channel [open [readable $file]]
    set text [read $channel]
    close $channel
    return $text
}

# Names with escaped brackets or dividers compare by their plain form
proc plain {name} { string map {\\ {}} $name }

set step [setting CORRELATE_STEP]
set signoff [setting CORRELATE_SIGNOFF]
set mode [setting CORRELATE_MODE func]
set flow_corner [dict create SS slow FF fast TT typical]
set roles [dict create SS slow FF fast TT typical]

if {$step eq "time"} {
    set corner [setting CORRELATE_CORNER]
    if {![dict exists $flow_corner $corner]} { fail "unknown corner $corner" }
    set odb [readable [setting CORRELATE_ODB]]
    set parasitics [setting CORRELATE_PARASITICS]
    set rc [readable [setting CORRELATE_RC]]
    set out [setting CORRELATE_OUT]
    file mkdir [file dirname $out]
    puts "correlate: $corner $mode, [file tail $odb], parasitics $parasitics, RC [file tail $rc]"

    # Take the corner's libraries from the sign-off timing script
    set timing_script $signoff/timing/$mode/$corner/sta.tcl
    set script_text [contents $timing_script]
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script_text -> words]} {
        fail "$timing_script names no libraries"
    }
    if {![regexp -line {^set ::so::sdc \[list (.*)\]$} $script_text -> constraints] || ![llength $constraints]} {
        fail "$timing_script names no constraints"
    }
    if {![regexp -line {^set ::so::root "(.*)"$} $script_text -> root]} { fail "$timing_script names no root folder" }
    define_corners [dict get $flow_corner $corner]
    foreach lib $words { read_liberty -corner [dict get $flow_corner $corner] [readable $lib] }
    read_db $odb

    # Source the RC settings of this corner
    # A file written for the flow sets both corners, and the session has one, so
    # the lines of the other corner are left out.
    set command ""
    foreach line [split [contents $rc] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {\-corner\s+(\S+)} $command -> named] && $named ne [dict get $flow_corner $corner]} {
            set command ""
            continue
        }
        uplevel #0 $command
        set command ""
    }

    # Annotate before and after the constraints, as sign-off does
    if {$parasitics in {placement global_routing}} {
        set annotate [list estimate_parasitics -$parasitics]
    } else {
        set annotate [list read_spef [readable $parasitics]]
    }
    {*}$annotate
    set ::clock_tree_built 1
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    set ::env(SIGNOFF_MODE) $mode
    set here [pwd]
    if {![file isdirectory $root]} { fail "missing folder $root" }
    cd $root
    foreach file $constraints { source [readable $file] }
    cd $here
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    if {$parasitics in {placement global_routing}} {
        {*}$annotate -spef_file $out.spef
    } else {
        {*}$annotate
    }

    # Write every endpoint slack with the kind of its cell
    # A block whose master is one of the project's levels is a hardened
    # partition, and any other block an SRAM.
    set blocks [setting CORRELATE_BLOCKS none]
    set channel [open $out.tsv w]
    foreach side {max min} {
        set count 0
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
            set pin [$end pin]
            set kind port
            if {![$pin is_top_level_port]} {
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                set kind cell
                if {[$master isBlock]} { set kind [expr {[$master getName] in $blocks ? "partition" : "sram"}] }
            }
            puts $channel [join [list slack $side [$end check_role] $kind [format %.6f [expr {[$end slack] * 1e9}]] \
                [sta::get_full_name $pin]] \t]
            incr count
        }
        if {$count == 0} { fail "no $side endpoint was timed" }
        puts $channel "worst\t$side\t[format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
        puts "correlate: $count $side endpoints"
    }
    puts $channel end
    close $channel
    puts "correlate: wrote $out.tsv"
    exit 0
}

if {$step ne "report"} { fail "CORRELATE_STEP is $step, not time or report" }

set runs [setting CORRELATE_RUNS]
set def [setting CORRELATE_DEF]
set flow_spef [setting CORRELATE_FLOW_SPEF]
set platform_rc [setting CORRELATE_PLATFORM_RC]
set table [setting CORRELATE_TABLE]
set fitted [setting CORRELATE_FITTED]
set unmatched_limit [setting CORRELATE_UNMATCHED_LIMIT 10]
set corners [setting CORRELATE_CORNERS "SS FF"]
set cases {global_routing placement signoff_spef flow_spef global_routing_after placement_after}
set group_label [dict create cell "standard cells" sram "SRAM inputs" partition "partition inputs" port "output ports"]
set case_label [dict create global_routing "GRT estimate" placement "placement estimate" signoff_spef "sign-off SPEF" \
    flow_spef "flow 6_final.spef" global_routing_after "GRT estimate, kit rules" placement_after "placement estimate, kit rules"]

# Read the endpoint slacks of a sign-off run or of a timing session
proc slacks {file} {
    set found {}
    set worst {}
    set ended 0
    foreach line [split [contents $file] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                if {[llength $fields] == 7} {
                    lassign $fields - side role port value pin
                    set kind ""
                } elseif {[llength $fields] == 6} {
                    lassign $fields - side role kind value pin
                    if {$kind ni {cell sram partition port}} { fail "$file: unknown endpoint kind: $line" }
                } else { fail "$file: unparsed line: $line" }
                if {![string is double -strict $value]} { fail "$file: unparsed slack: $line" }
                dict set found $side [plain $pin] [list $value $role $kind]
            }
            worst { dict set worst [lindex $fields 1] [lindex $fields 2] }
            end { set ended 1 }
        }
    }
    foreach side {max min} {
        if {![dict exists $found $side]} { fail "$file has no $side slacks" }
        if {![dict exists $worst $side]} { fail "$file has no worst $side line" }
    }
    if {!$ended} { fail "$file is cut short" }
    return [list $found $worst]
}

# Nearest-rank statistics of a list
proc statistics {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set at5 [expr {int(floor(0.05 * ($count - 1)))}]
    set at95 [expr {int(ceil(0.95 * ($count - 1)))}]
    list [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted $at5] [lindex $sorted $at95] \
        [lindex $sorted 0] [lindex $sorted end]
}

# Read per-net wire capacitance (fF) and resistance (ohm) totals of a SPEF
proc spef_totals {file} {
    set channel [open [readable $file]]
    set names {}
    set totals {}
    set section header
    set cap_scale 0
    set res_scale 0
    set net ""
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT *} { set cap_scale [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1.0} [lindex $line 2]]}] }
            {\*R_UNIT *} { set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}] }
            {\*NAME_MAP*} { set section names }
            {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} { set section other }
            {\*D_NET *} {
                set key [lindex $line 1]
                set net [plain [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
                dict set totals $net [list [expr {[lindex $line 2] * $cap_scale}] 0.0]
                set section net
            }
            {\*RES*} { set section res }
            {\*CAP*} - {\*CONN*} { set section net }
            {\*END*} { set section other }
            default {
                if {$section eq "names" && [string match {\**} $line]} {
                    dict set names [lindex $line 0] [lindex $line 1]
                } elseif {$section eq "res" && [llength $line] >= 4} {
                    dict set totals $net [list [lindex [dict get $totals $net] 0] \
                        [expr {[lindex [dict get $totals $net] 1] + [lindex $line 3] * $res_scale}]]
                }
            }
        }
    }
    close $channel
    if {$cap_scale == 0 || $res_scale == 0} { fail "$file has no *C_UNIT or *R_UNIT" }
    if {[dict size $totals] == 0} { fail "$file has no *D_NET section" }
    puts "correlate: [dict size $totals] nets in [file tail $file]"
    return $totals
}

# Cut a DEF section out of the text
# A lazy regular expression over the whole file takes minutes in Tcl.
proc section {text name} {
    set start [string first "\n$name " $text]
    set stop [string first "\nEND $name" $text $start]
    if {$start < 0 || $stop < 0} { return "" }
    set start [string first ";" $text $start]
    string range $text $start+1 $stop
}

# Read the routed length per layer (um), via count per cut layer and use of each net of a DEF
proc routed_wires {file} {
    set text [contents $file]
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$file has no UNITS" }
    set cut_of {}
    set vias [section $text VIAS]
    if {$vias ne ""} {
        foreach via [split $vias \;] {
            if {[regexp {^\s*-\s+(\S+).*?\m(V\d)\M} $via -> name cut]} { dict set cut_of $name $cut }
        }
    }
    set nets [section $text NETS]
    if {$nets eq ""} { fail "$file has no NETS section" }
    set wires {}
    foreach net [split $nets \;] {
        if {![regexp {^\s*-\s+(\S+)} $net -> name]} continue
        set use [expr {[regexp {\+ USE (\S+)} $net -> kind] ? $kind : "SIGNAL"}]
        set lengths {}
        set layer ""
        set last {}
        set routed [string first "+ ROUTED" $net]
        if {$routed < 0} { set routed [string length $net] }
        set pattern {\+ ROUTED|NEW|RECT\s*\([^)]*\)|\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|\+ [A-Z]+|\S+}
        foreach token [regexp -all -inline $pattern [string range $net $routed end]] {
            switch -regexp -- $token {
                {^(\+ ROUTED|NEW)$} { set layer ""; set last {} }
                {^\+ } { set layer ""; set last {} }
                {^RECT} {}
                {^\(} {
                    lassign [string trim $token "() "] x y
                    if {$x eq "*"} { set x [lindex $last 0] }
                    if {$y eq "*"} { set y [lindex $last 1] }
                    if {[llength $last]} {
                        dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    }
                    set last [list $x $y]
                }
                default {
                    if {$layer eq "" && [regexp {^M\d$} $token]} {
                        set layer $token
                    } elseif {[regexp {^VIA(\d)\d} $token -> lower]} {
                        dict incr lengths V$lower
                    } elseif {[dict exists $cut_of $token]} {
                        dict incr lengths [dict get $cut_of $token]
                    }
                }
            }
        }
        set scaled [dict map {layer amount} $lengths {
            expr {[string match V* $layer] ? $amount : double($amount) / $units}
        }]
        dict set wires [plain $name] [list $use $scaled]
    }
    if {[dict size $wires] == 0} { fail "$file has no routed nets" }
    puts "correlate: [dict size $wires] routed nets in [file tail $file]"
    return $wires
}

# Solve least squares with coefficients held at zero or above
# A coefficient that comes out negative is dropped and the rest solved again.
proc least_squares {rows targets columns} {
    set free $columns
    while 1 {
        set size [llength $free]
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j <= $size} {incr j} { set matrix($i,$j) 0.0 }
        }
        foreach row $rows target $targets {
            set values [lmap name $free { expr {[dict exists $row $name] ? double([dict get $row $name]) : 0.0} }]
            for {set i 0} {$i < $size} {incr i} {
                set a [lindex $values $i]
                if {$a == 0} continue
                for {set j 0} {$j < $size} {incr j} {
                    set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $values $j]}]
                }
                set matrix($i,$size) [expr {$matrix($i,$size) + $a * $target}]
            }
        }
        for {set k 0} {$k < $size} {incr k} {
            set pivot $k
            for {set i $k} {$i < $size} {incr i} {
                if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} { set pivot $i }
            }
            if {abs($matrix($pivot,$k)) < 1e-12} { fail "no routed length on [lindex $free $k] to fit" }
            for {set j 0} {$j <= $size} {incr j} {
                set swap $matrix($k,$j)
                set matrix($k,$j) $matrix($pivot,$j)
                set matrix($pivot,$j) $swap
            }
            for {set i 0} {$i < $size} {incr i} {
                if {$i == $k} continue
                set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
                for {set j $k} {$j <= $size} {incr j} {
                    set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
                }
            }
        }
        set solution {}
        set lowest ""
        for {set i 0} {$i < $size} {incr i} {
            set value [expr {$matrix($i,$size) / $matrix($i,$i)}]
            dict set solution [lindex $free $i] $value
            if {$value < 0 && ($lowest eq "" || $value < [dict get $solution $lowest])} { set lowest [lindex $free $i] }
        }
        if {$lowest eq ""} break
        set free [lsearch -all -inline -not -exact $free $lowest]
    }
    set result {}
    foreach name $columns { dict set result $name [expr {[dict exists $solution $name] ? [dict get $solution $name] : 0.0}] }
    return $result
}

# Check the inputs before the long reads
set signoff_spef [readable $signoff/parasitics/SS.spef]
readable $def
readable $flow_spef
set reference {}
foreach corner $corners {
    dict set reference $corner [slacks $signoff/timing/$mode/$corner/sta.tsv]
    foreach case $cases { readable $runs/$corner.$case.tsv }
}
foreach case {global_routing placement global_routing_after placement_after} { readable $runs/SS.$case.spef }

set lines {}
lappend lines "# [setting CORRELATE_COMMAND]"
lappend lines "# build $signoff (sign-off), routed $def"
lappend lines "# Slack differences are the flow's session minus sign-off's sta.tsv, per matched endpoint, in ps."
lappend lines "# p5 and p95 are nearest-rank percentiles. 'sign-off SPEF' times sign-off's own extraction in the layout"
lappend lines "# tool, so its row is the timer's share of the gap, and the rows above it add the parasitics' share."
lappend lines "# The indented rows under a case split its endpoints by cell: standard cells, SRAMs, hardened partitions"
lappend lines "# and output ports."
lappend lines ""

# Compare endpoint slacks
foreach corner $corners {
    lassign [dict get $reference $corner] golden golden_worst
    lappend lines "Corner $corner (sign-off worst setup [format %.1f [expr {[dict get $golden_worst max] * 1e3}]] ps,\
        hold [format %.1f [expr {[dict get $golden_worst min] * 1e3}]] ps)"
    lappend lines [format "  %-28s %-6s %5s %8s %8s %7s %7s %7s %7s %7s" case check ends worst sign-off mean p5 p95 min max]
    foreach case $cases {
        lassign [slacks $runs/$corner.$case.tsv] session session_worst
        foreach side {max min} check {setup hold} {
            set unmatched 0
            foreach groups {all cell sram partition port} {
                set differences {}
                set flow_worst ""
                set golden_subset ""
                dict for {pin record} [dict get $golden $side] {
                    lassign $record golden_value golden_role
                    if {![dict exists $session $side $pin]} { if {$groups eq "all"} { incr unmatched }; continue }
                    lassign [dict get $session $side $pin] value role kind
                    if {$groups ne "all" && $kind ne $groups} continue
                    lappend differences [expr {($value - $golden_value) * 1e3}]
                    if {$flow_worst eq "" || $value < $flow_worst} { set flow_worst $value }
                    if {$golden_subset eq "" || $golden_value < $golden_subset} { set golden_subset $golden_value }
                }
                if {$groups eq "all"} {
                    dict for {pin record} [dict get $session $side] {
                        if {![dict exists $golden $side $pin]} { incr unmatched }
                    }
                    if {$unmatched > $unmatched_limit} {
                        fail "$corner $case: $unmatched $check endpoints unmatched with sign-off, over $unmatched_limit"
                    }
                }
                if {![llength $differences]} {
                    if {$groups eq "all"} { fail "$corner $case: no $check endpoint matched" }
                    continue
                }
                lassign [statistics $differences] mean p5 p95 low high
                lappend lines [format "  %-28s %-6s %5d %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f" \
                    [expr {$groups eq "all" ? [dict get $case_label $case] : "  [dict get $group_label $groups]"}] $check \
                    [llength $differences] [expr {$flow_worst * 1e3}] [expr {$golden_subset * 1e3}] \
                    $mean $p5 $p95 $low $high]
            }
            if {$unmatched} { lappend lines "  ($unmatched $check endpoints of $case unmatched)" }
        }
    }
    lappend lines ""
}

# Compare per-net wire totals with sign-off's extraction
set golden_nets [spef_totals $signoff_spef]
set wires [routed_wires $def]
lappend lines "Per-net wire totals against sign-off's SPEF (ratio flow / sign-off; nets with wire on both sides)"
lappend lines [format "  %-28s %-4s %6s %7s %7s %7s %7s" case kind nets total median p5 p95]
foreach case {flow_spef global_routing placement global_routing_after placement_after} {
    set file [expr {$case eq "flow_spef" ? $flow_spef : "$runs/SS.$case.spef"}]
    set totals [spef_totals $file]
    foreach kind {capacitance resistance} index {0 1} {
        set ratios {}
        set sum_flow 0.0
        set sum_golden 0.0
        dict for {net values} $totals {
            if {![dict exists $golden_nets $net]} continue
            set flow_value [lindex $values $index]
            set golden_value [lindex [dict get $golden_nets $net] $index]
            if {$flow_value <= 0 || $golden_value <= 0} continue
            lappend ratios [expr {$flow_value / $golden_value}]
            set sum_flow [expr {$sum_flow + $flow_value}]
            set sum_golden [expr {$sum_golden + $golden_value}]
        }
        if {![llength $ratios]} { fail "$file: no net matched sign-off's SPEF with $kind" }
        lassign [statistics $ratios] mean p5 p95
        set sorted [lsort -real $ratios]
        lappend lines [format "  %-28s %-4s %6d %7.3f %7.3f %7.3f %7.3f" [dict get $case_label $case] \
            [string range $kind 0 2] [llength $ratios] [expr {$sum_flow / $sum_golden}] \
            [lindex $sorted [expr {[llength $sorted] / 2}]] $p5 $p95]
    }
    if {$case eq "placement"} { set placement_totals $totals }
}
lappend lines ""

# Fit per-layer capacitance and resistance to sign-off's per-net totals
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8 V9}
set cap_rows {}
set cap_targets {}
set res_rows {}
set res_targets {}
dict for {net record} $wires {
    lassign $record use lengths
    if {$use ni {SIGNAL CLOCK} || ![dict exists $golden_nets $net] || ![dict size $lengths]} continue
    lassign [dict get $golden_nets $net] capacitance resistance
    set row [dict filter $lengths key M*]
    if {![dict size $row]} continue
    lappend cap_rows $row
    lappend cap_targets $capacitance
    lappend res_rows $lengths
    lappend res_targets $resistance
}
puts "correlate: fitting [llength $cap_rows] nets"
set used_layers [lmap layer $layers {
    set total 0.0
    foreach row $cap_rows { if {[dict exists $row $layer]} { set total [expr {$total + [dict get $row $layer]}] } }
    if {$total < 1.0} continue
    set layer
}]
set used_cuts [lmap cut $cuts {
    set total 0
    foreach row $res_rows { if {[dict exists $row $cut]} { incr total [dict get $row $cut] } }
    if {$total < 10} continue
    set cut
}]
set cap_fit [least_squares $cap_rows $cap_targets $used_layers]
set res_fit [least_squares $res_rows $res_targets [concat $used_layers $used_cuts]]

# Fit residual
foreach kind {capacitance resistance} rows [list $cap_rows $res_rows] targets [list $cap_targets $res_targets] \
        fit [list $cap_fit $res_fit] {
    set ratios {}
    set sum_model 0.0
    set sum_golden 0.0
    foreach row $rows target $targets {
        set model 0.0
        dict for {name amount} $row { if {[dict exists $fit $name]} { set model [expr {$model + $amount * [dict get $fit $name]}] } }
        if {$target <= 0 || $model <= 0} continue
        lappend ratios [expr {$model / $target}]
        set sum_model [expr {$sum_model + $model}]
        set sum_golden [expr {$sum_golden + $target}]
    }
    lassign [statistics $ratios] mean p5 p95
    dict set residual $kind [format "total %.3f, p5 %.3f, p95 %.3f over %d nets" [expr {$sum_model / $sum_golden}] $p5 $p95 [llength $ratios]]
}

# Read the platform's values for comparison
set platform {}
foreach line [split [contents $platform_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+(.*)$} $line -> arguments]} {
        set options [dict create]
        foreach {key value} $arguments { dict set options $key $value }
        set name [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
        foreach key {-resistance -capacitance} { if {[dict exists $options $key]} { dict set platform $name $key [dict get $options $key] } }
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+(.*)$} $line -> kind arguments]} {
        foreach {key value} $arguments { dict set platform wire_$kind $key $value }
    }
}

# Scale the placement wire values by the measured total ratio of each kind of net
set wire_fit {}
foreach kind {signal clock} use {SIGNAL CLOCK} {
    foreach quantity {capacitance resistance} index {0 1} {
        set sum_estimate 0.0
        set sum_golden 0.0
        dict for {net record} $wires {
            if {[lindex $record 0] ne $use || ![dict exists $golden_nets $net] || ![dict exists $placement_totals $net]} continue
            set sum_estimate [expr {$sum_estimate + [lindex [dict get $placement_totals $net] $index]}]
            set sum_golden [expr {$sum_golden + [lindex [dict get $golden_nets $net] $index]}]
        }
        if {$sum_estimate <= 0} { fail "no $kind net of the placement estimate to scale" }
        if {![dict exists $platform wire_$kind -$quantity]} { fail "$platform_rc sets no $kind wire $quantity" }
        dict set wire_fit $kind $quantity [expr {[dict get $platform wire_$kind -$quantity] * $sum_golden / $sum_estimate}]
        dict set wire_fit $kind ${quantity}_ratio [expr {$sum_golden / $sum_estimate}]
    }
}

lappend lines "Fitted values (capacitance fF/um, resistance kohm/um, via kohm per cut) against the platform's"
lappend lines "  capacitance fit: [dict get $residual capacitance] (model / sign-off)"
lappend lines "  resistance fit:  [dict get $residual resistance] (model / sign-off)"
lappend lines [format "  %-6s %11s %11s %7s %11s %11s %7s" layer cap_fit cap_platform ratio res_fit res_platform ratio]
foreach name [concat $layers $cuts] {
    set cap [expr {[dict exists $cap_fit $name] ? [dict get $cap_fit $name] : ""}]
    set res [expr {[dict exists $res_fit $name] ? [dict get $res_fit $name] * 1e-3 : ""}]
    if {$cap eq "" && $res eq ""} continue
    set cells {}
    foreach value [list $cap $res] key {-capacitance -resistance} {
        set reference_value [expr {[dict exists $platform $name $key] ? [dict get $platform $name $key] : ""}]
        set ratio -
        if {$value ne "" && $reference_value ne "" && $reference_value > 0} { set ratio [format %.3f [expr {$value / $reference_value}]] }
        if {$value ne ""} { set value [format %.4e $value] } else { set value - }
        if {$reference_value ne ""} { set reference_value [format %.4e $reference_value] } else { set reference_value - }
        lappend cells $value $reference_value $ratio
    }
    lappend lines [format "  %-6s %11s %11s %7s %11s %11s %7s" $name {*}$cells]
}
foreach kind {signal clock} {
    lappend lines [format "  wire %-6s cap %.4e (x%.3f of the platform's), res %.4e (x%.3f)" $kind \
        [dict get $wire_fit $kind capacitance] [dict get $wire_fit $kind capacitance_ratio] \
        [dict get $wire_fit $kind resistance] [dict get $wire_fit $kind resistance_ratio]]
}

# Write the fitted values as RC settings
set channel [open $fitted w]
puts $channel "# Fitted layer RC, [clock format [clock seconds] -format %Y-%m-%d]"
foreach corner {slow fast} {
    foreach layer $used_layers {
        puts $channel [format "set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e" $corner $layer \
            [expr {[dict get $res_fit $layer] * 1e-3}] [dict get $cap_fit $layer]]
    }
    foreach cut $used_cuts {
        puts $channel [format "set_layer_rc -corner %s -via %s -resistance %.5e" $corner $cut [expr {[dict get $res_fit $cut] * 1e-3}]]
    }
    foreach kind {signal clock} {
        puts $channel [format "set_wire_rc -corner %s -%s -resistance %.5e -capacitance %.5e" $corner $kind \
            [dict get $wire_fit $kind resistance] [dict get $wire_fit $kind capacitance]]
    }
}
close $channel

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "correlate: wrote $table and $fitted"
