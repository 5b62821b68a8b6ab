# ----------------------------------------------------------------------------
# tech.tcl    Technology LEF trimmed to the M7 stack
# ----------------------------------------------------------------------------

# The layers to remove follow the two file names. Without them the script
# makes the delivered trim.
lassign $argv source_lef trimmed_lef
set removed_layers [lrange $argv 2 end]
if {[llength $removed_layers] == 0} {
    set removed_layers {M8 M9 V7 V8 V9}
}

set in [open $source_lef r]
set lines [split [read $in] "\n"]
close $in

# Blocks
# A definition line names a layer, via or via rule without a semicolon. Its
# block ends at "END name". Inside a block, "LAYER name ;" is a reference.
set kept {}
set block {}
set block_kind ""
set block_name ""
set removed {}

foreach line $lines {
    if {$block_kind eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] \
                && ![string match "*;*" $line]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }

    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        continue
    }

    set drop 0
    if {$block_kind eq "LAYER" && $block_name in $removed_layers} {
        set drop 1
    }
    if {$block_kind in {VIA VIARULE}} {
        foreach body_line $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> layer] && $layer in $removed_layers} {
                set drop 1
            }
        }
    }
    if {$drop} {
        lappend removed "$block_kind $block_name"
    } else {
        lappend kept {*}$block
    }
    set block_kind ""
}

if {$block_kind ne ""} {
    puts stderr "tech: $block_kind $block_name has no END line in $source_lef"
    exit 1
}

# Checks
set missing {}
foreach layer $removed_layers {
    if {"LAYER $layer" ni $removed} {
        lappend missing $layer
    }
}
if {[llength $removed] == 0 || [llength $missing] > 0} {
    puts stderr "tech: layers not found in $source_lef: $missing"
    exit 1
}

set text [join $kept "\n"]
foreach line $kept {
    set code [lindex [split $line "#"] 0]
    foreach layer $removed_layers {
        if {[regexp "\\m$layer\\M" $code]} {
            puts stderr "tech: $layer is still named after trimming: [string trim $line]"
            exit 1
        }
    }
}

file mkdir [file dirname $trimmed_lef]
set out [open $trimmed_lef.tmp w]
puts -nonewline $out $text
close $out
file rename -force $trimmed_lef.tmp $trimmed_lef

foreach item $removed {
    puts "tech: removed $item"
}
puts "tech: wrote $trimmed_lef ([llength $removed] blocks removed)"
