# ----------------------------------------------------------------------------
# cts_options.tcl  Clock tree and repair options of laypnr
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Tree
# laypnr's tree builder spends skew on slack unless -max_skew bounds it.
# CTS_ARGS replaces the stock options, so the cluster size, the buffer
# distance and the cell list are given again. Without a cell list the
# builder may keep to the buffer family alone (CTS-0934), which makes a
# tree about 17% slower (CTS-0946).
set options [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)]
if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
    lappend options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    lappend options -buf_list $::env(CTS_BUF_LIST)
}
if {[info exists ::env(CTS_APPLY_NDR)] && $::env(CTS_APPLY_NDR) ne ""} {
    lappend options -apply_ndr $::env(CTS_APPLY_NDR)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
set ::env(CTS_ARGS) $options
puts "Clock tree options: $options"

# ------------------------------------------------------------------ Repair price
# laypnr's repairs weigh area against period and stop where a step costs
# more area than the slack is worth. Where rows have room, a level sets
# REPAIR_AREA_PER_PERIOD higher; the setting is kept in the database for
# the later stages.
if {[info exists ::env(REPAIR_AREA_PER_PERIOD)] && $::env(REPAIR_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
    puts "Repair price: $::env(REPAIR_AREA_PER_PERIOD)% of area for 1% of period"
}
