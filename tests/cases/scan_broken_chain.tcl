read_db $::env(IN_DB)
set block [ord::get_db_block]

# The SI pin that a net reaches, through port and repair buffers.
proc next_si {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm SI]} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [next_si [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Walk 600 flops down chain 3 and tie that flop's SI low.
set si [next_si [[$block findBTerm {scan_in[3]}] getNet]]
for {set stage 1} {$stage < 600} {incr stage} {
    set si [next_si [[[$si getInst] findITerm QN] getNet]]
}
set tie ""
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie [[$inst findITerm L] getNet]
        break
    }
}
if {$si eq "" || $tie eq ""} {
    error "no SI pin or tie-low net to cut chain 3 with"
}
$si disconnect
$si connect $tie
puts "tied SI of [[$si getInst] getName] to [$tie getName]"

write_db $::env(OUT_DB)
