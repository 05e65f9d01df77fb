# Probe of the routed-constraint audits' speed (run pr38 in runs/signoff_runs.rst, so-mem38); outside the build and CI.
# Run: PROBE_LIBS=FILE PROBE_ODB=final.odb PROBE_SPEF=SS.spef PROBE_SDC=constraints/mee_slice.func.sdc PROBE_PORTS='mem_cpl_data*' \
#      PROBE_COUNT=60 openroad -no_splash -no_init -threads 1 -exit scripts/probes/path_search.tcl
# with the Liberty files of the SS corner listed one a line in FILE, and the database and parasitics of a sign-off run.
# Times full path searches from single input ports at SS in the functional mode, one core.
# Environment: PROBE_LIBS (file listing Liberty files), PROBE_ODB, PROBE_SPEF, PROBE_SDC, PROBE_PORTS (pattern), PROBE_COUNT
set libs [split [string trim [read [open $env(PROBE_LIBS)]]] \n]
foreach lib $libs { read_liberty $lib }
read_db $env(PROBE_ODB)
read_spef $env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $env(PROBE_SDC)
set t0 [clock milliseconds]
report_worst_slack -max
puts "full timing update: [expr {([clock milliseconds] - $t0) / 1000.0}] s"
set ports [lrange [lsort [lmap p [get_ports $env(PROBE_PORTS)] { get_full_name $p }]] 0 [expr {$env(PROBE_COUNT) - 1}]]
set t0 [clock milliseconds]
set ends 0
foreach port $ports {
    set found [find_timing_paths -path_delay min_max -from [get_ports $port] -group_path_count 10000000]
    incr ends [llength $found]
}
set seconds [expr {([clock milliseconds] - $t0) / 1000.0}]
puts [format "searched %d ports (%s), %d path ends: %.2f s, %.3f s per port" [llength $ports] $env(PROBE_PORTS) $ends $seconds [expr {$seconds / [llength $ports]}]]
