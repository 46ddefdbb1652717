# Metal-only change: the spliced layout checked and saved for the last stages

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Count the violations of the whole routed layout, routing nothing
detailed_route -check_only -output_drc $::env(DRC_REPORT) -verbose 1
set violations 0
set report [open $::env(DRC_REPORT)]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
puts "eco_final: $violations routing violations in $::env(DEF)"
if {$violations > 0} {
    error "eco_final: the spliced layout has $violations routing violations"
}

# Restore the spare cells that stay unused as dont_touch
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_tie* $name]} {
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![string match spare_*_low [$net getName]] && ![string match spare_*_high [$net getName]] \
                    && ![$net isSpecial]} {
                set used 1
            }
        }
        $inst setDoNotTouch [expr {!$used}]
    }
}
write_db $::env(OUT_ODB)
puts "eco_final: wrote $::env(OUT_ODB)"
