source flow/common.tcl

# LATEST STAGE
set stage ""
foreach candidate {5_route 4_cts 3_place} {
    if {[file exists $build_dir/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    puts "estimate_parasitics $level: no placed database"
    exit 1
}
load_stage $stage

# ESTIMATE
file mkdir build/estimates/$level
estimate_parasitics -placement -spef_file build/estimates/$level/$stage.spef
puts "estimate_parasitics $level: build/estimates/$level/$stage.spef from $stage"
