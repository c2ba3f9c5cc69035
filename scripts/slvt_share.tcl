# SLVT share of a level

set level $::env(ANALYSIS_LEVEL)
set database $::env(ANALYSIS_DB)
set limit_pct 28.0

if {![file exists $database]} {
    puts "FAIL: $level: no database $database"
    exit 1
}
puts "slvt share: reading $database"
read_db $database
set block [ord::get_db_block]

# count the logic cells by threshold
# Fill, decap, taps, memories and hardened blocks are no logic cells, as sign-off counts them.
set counts {R 0 L 0 SL 0}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [$master isBlock] || [$master isPad]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} {
        dict incr other [$master getName]
        continue
    }
    dict incr counts $threshold
}
if {[dict size $other]} {
    puts "FAIL: $level: cells of no known threshold: [dict keys $other]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    puts "FAIL: $level: no logic cells in $database"
    exit 1
}

# judge the share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "%s: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, at most %.0f%%)" $verdict $level $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit_pct]
exit [expr {$verdict ne "pass"}]
