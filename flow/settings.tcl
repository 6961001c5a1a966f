# Flow settings: the release layout's, then what a derivative layout changes
source flow/bp_search.cfg
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
    source flow/bp_search_$::env(LAYOUT).cfg
}
