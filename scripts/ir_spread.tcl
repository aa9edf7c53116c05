# Static IR drop of the top with each slice's current drawn through its own
# supply vias. The solver otherwise puts a hardened block's whole current on
# the one grid node nearest its centre, which is not how the slice takes it.
set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set spread [expr {[info exists ::env(IR_SPREAD)] ? $::env(IR_SPREAD) : 1}]

proc read_file {path} {
    set input [open $path]
    set text [read $input]
    close $input
    return $text
}
if {![regexp -line {^ir_drop_pct = ([0-9.]+)} [read_file $::env(IR_LIMITS)] -> limit]} {
    error "no ir_drop_pct in $::env(IR_LIMITS)"
}
if {![regexp {"power_mw": ([0-9.eE+-]+)} [read_file $::env(IR_SLICE_REPORT)] -> slice_mw]} {
    error "no power_mw in $::env(IR_SLICE_REPORT)"
}

file mkdir $::env(IR_OUT)
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no net $net_name" }

# RESISTANCE
# Sheet resistance from the platform's figures per micron at each layer's
# minimum width, and the platform's figure for each cut. The platform gives
# M8 and M9 none, so they take M7's.
set rules [read_file $::env(PLATFORM_DIR)/setRC.tcl]
set sheet [dict create]
foreach {- name kohms} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+)} $rules] {
    set layer [$tech findLayer $name]
    dict set sheet $name [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet {
    [$tech findLayer $name] setResistance $ohms
}
foreach {- name kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rules] {
    [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# POWER
# Cell power from the sign-off's instance report; each slice takes the power
# of its own sign-off run.
set power [dict create]
set input [open $::env(IR_POWER)]
gets $input
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
}
close $input
set slice_watts [expr {$slice_mw * 1e-3}]

set slices {}
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
        continue
    }
    if {![dict exists $power $name]} {
        lappend missing $name
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
}
if {[llength $missing]} {
    error "[llength $missing] instances have no power in $::env(IR_POWER), such as [lrange $missing 0 2]"
}

# SLICE LOADS
# One small load on each via from the top's M6 straps down to the slice's M5
# supply pins, sharing the slice's power. With IR_SPREAD=0 the slice keeps
# its whole power on itself, as the sign-off solver takes it.
if {$spread} {
    set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    set lef $::env(IR_OUT)/slice_load.lef
    set output [open $lef w]
    puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $output "MACRO slice_load\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $output "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
    puts $output "    PORT\n      LAYER M5 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name\nEND slice_load\nEND LIBRARY"
    close $output
    read_lef -library $lef
    set master [[ord::get_db] findMaster slice_load]
    set half [expr {[$master getWidth] / 2}]

    set loads 0
    foreach slice $slices {
        set outline [$slice getBBox]
        set points {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M5"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
                lappend points [list $x $y]
            }
        }
        if {![llength $points]} { error "no supply via over [$slice getName]" }
        foreach point $points {
            lassign $point x y
            set load [odb::dbInst_create $block $master "slice_load_$loads"]
            $load setLocation [expr {$x - $half}] [expr {$y - $half}]
            $load setPlacementStatus FIRM
            [$load findITerm $net_name] connect $net
            psm::set_inst_power $load [sta::cmd_scene] [expr {$slice_watts / [llength $points]}]
            incr loads
        }
        psm::set_inst_power $slice [sta::cmd_scene] 0.0
        puts "[$slice getName]: [llength $points] supply vias"
    }
} else {
    foreach slice $slices {
        psm::set_inst_power $slice [sta::cmd_scene] $slice_watts
    }
}

# SOURCES
# The bumps feed the net on M9, each over the strap width under it. The
# solver feeds a net over all of its pins, so the pins become wires and the
# bumps the only pins.
set sources {}
foreach line [split [read_file $::env(IR_BUMPS)] \n] {
    if {[regexp "^sources\\.$net_name = (.*)\$" $line -> list]} {
        foreach {layer x y} [regsub -all {[][",]} $list " "] {
            lappend sources [list $layer $x $y]
        }
    }
}
if {![llength $sources]} { error "no sources for $net_name in $::env(IR_BUMPS)" }

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer x y
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set cx [expr {round($x * $dbu)}]
            set cy [expr {round($y * $dbu)}]
            if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                set half [expr {min([$box getDX], [$box getDY]) / 2}]
            }
        }
    }
    odb::dbBox_create $pin [$tech findLayer $layer] \
        [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu) - $half}] \
        [expr {round($x * $dbu) + $half}] [expr {round($y * $dbu) + $half}]
}
$pin setPlacementStatus FIRM

set voltages $::env(IR_OUT)/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltages

# VERDICT
set input [open $voltages]
gets $input
set worst ""
set where ""
while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VSS" || [$net getSigType] eq "GROUND" ? $voltage : $volts - $voltage}]
    if {$worst eq "" || $drop > $worst} {
        set worst $drop
        set where [lrange $fields 0 4]
    }
}
close $input
if {$worst eq ""} { error "empty voltage report $voltages" }
set percent [expr {100.0 * $worst / $volts}]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "ir_spread %s: %s, %.2f%% (%.1f mV) at %s, limit %.1f%%" $net_name $verdict $percent [expr {1000 * $worst}] $where $limit]
if {$verdict ne "PASS"} { exit 1 }
