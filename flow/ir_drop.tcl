# Static IR drop of one level

source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set_thread_count 2
set mode $::env(SIGNOFF_MODE)
set out $::env(OUT_DIR)
set database $::env(DATABASE)
file mkdir $out
puts "ir_drop: $design in $mode on $database"
if {$mode ni {func mbist}} {
    error "ir_drop: SIGNOFF_MODE must be func or mbist, not $mode"
}
if {![file exists $database]} {
    error "ir_drop: no database $database"
}

# Remove the partition's figures of an earlier run, which the top reads
set channel_results $out/rochelle_channel_$mode.tcl
if {$::env(LEVEL) eq "channel"} {
    file delete -force $channel_results
}

# Read the partition's power budget, which the top's sign-off counts for each copy
if {$::env(LEVEL) eq "channel"} {
    set budget_file signoff/rochelle_im.toml
    set budget_mw ""
    set table ""
    set file [open $budget_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*\[+\s*([^]\s]+)\s*\]+} $line -> table]} {
            continue
        }
        if {$table eq "power.macro_mw"
            && [regexp [format {^\s*%s\s*=\s*([^#\s]+)} $design] $line -> budget_mw]} {
            break
        }
    }
    close $file
    if {![regexp {^\d+(\.\d+)?$} $budget_mw] || $budget_mw == 0} {
        error "ir_drop: no power budget for $design under \[power.macro_mw\] in $budget_file"
    }
    puts "ir_drop: power budget of $design $budget_mw mW ($budget_file)"
}

read_db $database
set block [ord::get_db_block]

# Supply and limits. 0.63 V is the SS corner's supply and the nominal voltage
# of the SS cell Liberty. The macros' typical-only view is at 0.7 V, which
# does not matter here because their power is set by hand below.
set supply 0.63
set limit_pct [dict get {channel 1.0 top 2.0} $::env(LEVEL)]
set total_limit_pct 3.0

# Check that each rail is fed only at pins on the top supply layer
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ir_drop: no net $net_name"
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $pdn_pin_layer} {
                    error "ir_drop: $net_name has a pin on $layer, not on $pdn_pin_layer"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} {
        error "ir_drop: $net_name has no pin on $pdn_pin_layer"
    }
    puts "ir_drop: $net_name fed at $pins pins on $pdn_pin_layer"
}

# Load the SS corner and the mode's constraints
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs SS $synth_vts] {
    read_liberty $lib
}
# The partition's real view at the top, never the flow's budget view
foreach lib [expr {[info exists signoff_macro_libs] ? $signoff_macro_libs : $macro_libs}] {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis.
# Take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Wire loads: extracted once routed, estimated from placement before
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${design}_$mode.spef
    read_spef $out/${design}_$mode.spef
} else {
    estimate_parasitics -placement
}
puts "ir_drop: wire loads [expr {$routed ? "extracted" : "estimated from placement"}]"

# Toggle every signal pin in one cycle of five, above the rate of the
# sustained workload. OpenSTA's default, 0.1 at the inputs propagated through
# the logic, gives the partition's arithmetic about four times the
# workload's power. Clock pins keep their clock activity, gated or not.
set_power_activity -global -activity 0.2 -duty 0.5

# Sessions of the mode, with the macros that each one tests in channel c
set sessions [dict get {func {func} mbist {A B}} $mode]
proc tested {session role index channel} {
    if {$session eq "func"} {
        return 1
    }
    if {$role eq "marks"} {
        set in_a [expr {$channel < 2}]
    } elseif {$role eq "sample_buffer"} {
        set in_a [expr {$index < 4}]
    } else {
        set in_a [expr {$index < 2}]
    }
    return [expr {$session eq "A" ? $in_a : !$in_a}]
}

# Power of each active macro in W
set macro_watts {fakeregfile_128x64 1.6e-3 fakeregfile_64x64 0.8e-3}

# Run one rail and return the worst drop in mV and the power it carried in mW
proc analyze {net_name tag} {
    global out supply
    set voltages $out/${tag}_$net_name.csv
    utl::teeStringBegin
    set failed [catch {
        analyze_power_grid -net $net_name -voltage_file $voltages -error_file $out/${tag}_${net_name}_errors.rpt
    } message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "ir_drop: analysis of $net_name failed: $message"
    }
    if {[regexp {\[(WARNING|ERROR) PSM-\d+\][^\n]*} $text warning]} {
        error "ir_drop: analysis of $net_name is not clean: $warning"
    }
    if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> drop]
        || ![regexp {Total power\s*:\s*(\S+) W} $text -> power]} {
        error "ir_drop: no figures in the report of $net_name"
    }

    # Find the worst instance pin for the report
    set worst_pin ""
    set worst_drop -1.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set pin_drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        if {$pin_drop > $worst_drop} {
            set worst_drop $pin_drop
            set worst_pin "$inst/$term ($layer, $x, $y)"
        }
    }
    close $file
    return [list [expr {$drop * 1e3}] [expr {$power * 1e3}] $worst_pin]
}

# Find the macros of a partition by role, or the partitions of the top
if {![info exists partition]} {
    set partition $design
}
set macros {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {$master eq $partition} {
        if {![regexp {(\d+)$} [$inst getName] -> channel]} {
            error "ir_drop: no channel number in [$inst getName]"
        }
        lappend partitions [$inst getName] $channel
        continue
    }
    set role ""
    foreach {name rule} $macro_roles {
        lassign $rule role_master pattern
        if {$master eq $role_master && [regexp $pattern [$inst getName] -> index]} {
            set role $name
            break
        }
    }
    if {$role eq ""} {
        error "ir_drop: macro [$inst getName] ($master) has no role"
    }
    if {$index eq ""} {
        set index 0
    }
    lappend macros [$inst getName] [list $role $index [dict get $macro_watts $master]]
}

# The top takes each partition's cell power and macro power from the
# partition's own run in this mode
if {$::env(LEVEL) eq "top"} {
    if {![file exists $channel_results]} {
        error "ir_drop: no partition results $channel_results: run the partition first"
    }
    set file [open $channel_results]
    set channel_figures [read $file]
    close $file
    if {[llength $partitions] == 0} {
        error "ir_drop: no $partition instance in $design"
    }
}

set report [open $out/${design}_$mode.rpt w]
puts $report "$design $mode on $database, supply $supply V, limit $limit_pct%"
set failures 0
set worst {VDD 0.0 VSS 0.0}
set mode_mw 0.0
set channel_macro_mw {}
foreach session $sessions {
    # Set the macros of this session: a partition stands for its worst copy,
    # so a macro is active when any channel tests it
    set macro_mw 0.0
    foreach {name spec} $macros {
        lassign $spec role index watts
        set active 0
        foreach channel {0 1 2 3} {
            if {[tested $session $role $index $channel]} {
                set active 1
                set sum 0.0
                if {[dict exists $channel_macro_mw $session $channel]} {
                    set sum [dict get $channel_macro_mw $session $channel]
                }
                dict set channel_macro_mw $session $channel [expr {$sum + $watts * 1e3}]
            }
        }
        set watts [expr {$active ? $watts : 0.0}]
        set_pdnsim_inst_power -inst $name -power $watts
        set macro_mw [expr {$macro_mw + $watts * 1e3}]
    }

    # Set each partition to its own cell power and its channel's macros
    foreach {name channel} $partitions {
        set partition_mw [expr {[dict get $channel_figures cell_mw] \
            + [dict get $channel_figures macro_mw $session $channel]}]
        set_pdnsim_inst_power -inst $name -power [expr {$partition_mw * 1e-3}]
        set macro_mw [expr {$macro_mw + $partition_mw}]
    }

    # Analyze both rails
    foreach net_name {VDD VSS} {
        set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
        lassign [analyze $net_name ${design}_${mode}_$session] drop_mv power_mw worst_pin
        set pct [expr {100.0 * $drop_mv / ($supply * 1e3)}]
        set line [format "%-6s %-3s %6.2f mV %5.2f%%  power %6.2f mW, blocks %6.2f mW  worst at %s" \
            $session $net_name $drop_mv $pct $power_mw $macro_mw $worst_pin]
        puts "ir_drop: $line"
        puts $report $line
        if {$drop_mv > [dict get $worst $net_name]} {
            dict set worst $net_name $drop_mv
        }
        if {$power_mw > $mode_mw} {
            set mode_mw $power_mw
        }
        set cell_mw [expr {$power_mw - $macro_mw}]
    }
}

# Judge the worst session of each rail against the level's share
proc judge {ok text} {
    global report failures
    set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
    puts "ir_drop: $line"
    puts $report $line
    if {!$ok} {
        incr failures
    }
}
foreach net_name {VDD VSS} {
    set drop_mv [dict get $worst $net_name]
    set pct [expr {100.0 * $drop_mv / ($supply * 1e3)}]
    judge [expr {$pct <= $limit_pct}] [format "%s %s %s %.2f mV %.2f%% of %.2f V, limit %.1f%%" \
        $design $mode $net_name $drop_mv $pct $supply $limit_pct]
}

# Hold the partition's power to its budget. In mbist this is the worst
# session with the macros of every copy that it tests, six 128x64 and the
# marks macro, so it reads 9.6 mW below func.
if {$::env(LEVEL) eq "channel"} {
    judge [expr {$mode_mw <= $budget_mw}] [format "%s %s power %.2f mW, budget %.2f mW" \
        $design $mode $mode_mw $budget_mw]
}

# Add the partition's worst drop to the top's worst drop anywhere on its
# grid, which bounds the top's drop at every partition pin
if {$::env(LEVEL) eq "top"} {
    foreach net_name {VDD VSS} {
        set top_mv [dict get $worst $net_name]
        set partition_mv [dict get $channel_figures drop_mv $net_name]
        set sum_mv [expr {$top_mv + $partition_mv}]
        set pct [expr {100.0 * $sum_mv / ($supply * 1e3)}]
        judge [expr {$pct <= $total_limit_pct}] [format "both levels %s %s %.2f + %.2f = %.2f mV %.2f%%, limit %.1f%%" \
            $mode $net_name $top_mv $partition_mv $sum_mv $pct $total_limit_pct]
    }
}

# Keep the partition's figures for the top's run
if {$::env(LEVEL) eq "channel"} {
    set file [open $channel_results w]
    puts $file [list cell_mw $cell_mw macro_mw $channel_macro_mw drop_mv $worst]
    close $file
}
close $report

if {$failures > 0} {
    puts "ir_drop: $design $mode FAIL, $failures of the limits missed"
    exit 1
}
puts "ir_drop: $design $mode PASS"
