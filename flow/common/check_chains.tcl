read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Walks back from a pin through buffers and inverters to the flop or port that drives it, and
# returns its name with the count of inverters on the way.
proc chain_source {iterm} {
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match INV* $master]} {
            set iterm [$inst findITerm A]
            incr inversions
        } else {
            return [list [$inst getName] $inversions]
        }
    }
}

# Every flop of chains.tsv takes its SI from the one before it, or from its scan_in port, each
# scan_out port is driven from the last flop of its chain, and every hop keeps its polarity.
set table [open $::env(CHAINS_FILE)]
gets $table
set faults 0
set flops 0
set previous ""
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] chain position instance cell
    if {$cell eq "port"} {
        set source ""
        set inversions 0
        foreach iterm [[[$block findBTerm $instance] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [chain_source [[$iterm getInst] findITerm A]] source inversions
            }
        }
        if {$source ne $previous || $inversions % 2} {
            puts "$instance: driven from $source through $inversions inverters, expected $previous"
            incr faults
        }
        set previous ""
        continue
    }
    set name [string map {[ \\[ ] \\]} $instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "chain $chain: no instance $instance"
        incr faults
        continue
    }
    set expected [expr {$previous eq "" ? "scan_in\[$chain\]" : $previous}]
    lassign [chain_source [$inst findITerm SI]] source inversions
    if {$source ne $expected || $inversions % 2} {
        puts "chain $chain, position $position: SI from $source through $inversions inverters, expected $expected"
        incr faults
    }
    set previous $name
    incr flops
}
close $table

puts "chains: $flops flops checked, $faults faults"
if {$faults} {
    exit 1
}
