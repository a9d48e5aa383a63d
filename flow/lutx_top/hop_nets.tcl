# Nets of the T1 to T2 hop: the output net of every T1 register of the operand-queue banks, and
# the nets behind the buffers and inverters that repair put on it, up to the crossbar's gates,
# the table-write and index registers and the scan chain.
proc hop_nets {block} {
    set found {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_issue\.u_opq\.g_bank\\?\[\d+\\?\]\.u_bank\.u_issue\..*stored} [$inst getName]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    if {![llength $nets]} {
        error "hop_nets: no T1 register of the operand-queue banks found"
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [dict values $found]
}
