# ----------------------------------------------------------------------------
# timing.tcl    Constraints, wire model and cell limits
# ----------------------------------------------------------------------------

# A constraint whose objects match nothing stops the stage.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC_FUNC)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
    error $sdc_error
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_messages]
if {$unmatched > 0} {
    error "timing: $unmatched objects in $::env(SDC_FUNC) match nothing"
}

# Repair stages leave scan_en free, so that repair buffers its net, which
# reaches every scan flop, and hold repair sees the shift paths into SI as
# well. Reports and views keep the mode's case analysis.
if {[info exists ::repair_shift_paths]} {
    unset_case_analysis [get_ports scan_en]
}

# The kit's RC script also names V7 and V8, which the trimmed stack lacks.
set handle [open $::env(SET_RC) r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name]
            && [[ord::get_db_tech] findLayer $name] eq "NULL"} {
        continue
    }
    if {[regexp {^\s*set_(layer|wire)_rc\M} $line]} {
        eval $line
    }
}
close $handle

set_dont_use [get_lib_cells $::env(DONT_USE)]

# Derates as sign-off applies them: 5% on cells and nets, and 10% on the
# macros, whose views are typical only.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach name [lsort -unique $macro_masters] {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$name]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$name]
}
