# Synthesis

yosys -import
source flow/platform.tcl
source flow/settings_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set start [clock seconds]

# Read cells and macros as black boxes
set libs [cell_libs SS $synth_vts]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $synth_macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
foreach {name value} $synth_parameters {
    chparam -set $name $value $design
}
hierarchy -check -top $design

# Elaborate and map to gates, keeping the hierarchy for now
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check

# Name every flop after its register bit while each module still holds its
# own register names, then flatten. A flop that drives a port keeps the
# port's name with the suffix _reg.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
foreach entry [tee -q -s result.string select -list {t:$_*DFF*}] {
    set module [join [lrange [split $entry /] 0 end-1] /]
    set cell [lindex [split $entry /] end]
    if {[regsub {\$_[A-Z0-9_]+$} $cell _reg name]} {
        yosys cd $module
        yosys rename $cell $name
        yosys cd ..
    }
}
flatten
opt -purge
opt_clean

# Map flops to the first flavour, leaving out cells without a scan twin
set primary [lindex $synth_vts 0]
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS $primary] end] {*}$dont_use
opt

# Map logic for delay at the slow corner. Adders go through ABC as plain
# gates, since chains of the kit's FAx1 and HAxp5 are slow at SS.
setundef -zero
set suffix [vt_suffix $primary]
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use -constr $constraints -D $synth_period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -q -o $out/synth_stat.txt stat {*}$lib_args

# Count cells by kind and flavour
set stat [read [open $out/synth_stat.txt]]
set counts [dict create]
set areas [dict create]
foreach line [split $stat "\n"] {
    if {[regexp {^\s+(\d+)\s+([\d.Ee+-]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> number area cell]} {
        dict incr counts $cell $number
        dict set areas $cell $area
    }
}
set total 0
set area 0.0
set buffers 0
set ties 0
set flops 0
set gates 0
set by_vt [dict create]
dict for {cell number} $counts {
    incr total $number
    set area [expr {$area + [dict get $areas $cell]}]
    regexp {_ASAP7_75t_(\S+)$} $cell -> tag
    dict incr by_vt $tag $number
    if {[string match BUF* $cell] || [string match HB* $cell]} {
        incr buffers $number
    } elseif {[string match TIE* $cell]} {
        incr ties $number
    } elseif {[string match DFF* $cell] || [string match SDF* $cell]} {
        incr flops $number
    } elseif {[string match ICG* $cell]} {
        incr gates $number
    }
}
set macros 0
foreach lib $synth_macro_libs {
    set name [file rootname [file tail $lib]]
    if {[regexp "\\s(\\d+)\\s+\\S+\\s+$name\\s" $stat -> number]} {
        incr macros $number
    }
}
set slvt 0
if {[dict exists $by_vt SL]} {
    set slvt [dict get $by_vt SL]
}
set slvt_pct [expr {100.0 * $slvt / max($total, 1)}]

set report [open $out/synth.rpt w]
puts $report "design            $design"
puts $report "parameters        $synth_parameters"
puts $report "cells             $total"
puts $report "cell area         [format %.1f $area] um2"
puts $report "buffers           $buffers"
puts $report "ties              $ties"
puts $report "cells less both   [expr {$total - $buffers - $ties}]"
puts $report "flops             $flops"
puts $report "clock gates       $gates"
puts $report "macros            $macros"
foreach {vt tag} $vt_tags {
    if {[dict exists $by_vt $tag]} {
        puts $report [format "%-17s %d (%.1f%%)" $vt [dict get $by_vt $tag] \
            [expr {100.0 * [dict get $by_vt $tag] / $total}]]
    }
}
puts $report "runtime_s         [expr {[clock seconds] - $start}]"
close $report
puts [read [open $out/synth.rpt]]

if {$slvt_pct > $slvt_limit_pct} {
    puts "Error: SLVT share [format %.1f $slvt_pct]% is over $slvt_limit_pct%"
    exit 1
}
