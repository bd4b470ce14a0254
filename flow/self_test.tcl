# ------------------------------------------------------------------
# self_test.tcl  Planted faults that the stage checks must stop at
# ------------------------------------------------------------------

source flow/load.tcl

read_timing_libraries
read_db $flow_dir/global_place.odb
set block [ord::get_db_block]

proc expect_stop {fault script} {
    if {![catch {uplevel #0 $script} message]} {
        error "self-test: the stage checks passed $fault"
    }
    puts "self-test: $fault stopped the stage: [string range [string map {\n " "} $message] 0 119]"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

expect_stop "an endpoint without constraints" {
    set sdc_file tests/cases/constraints/clocks_only.sdc
    read_constraints
}

expect_stop "a constraint that names nothing" {
    set sdc_file tests/cases/constraints/unmatched.sdc
    read_constraints
}

# ------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------

expect_stop "a macro off its place" {
    set bank [lindex [block_macros $block] 0]
    $bank setPlacementStatus PLACED
    lassign [$bank getLocation] x y
    $bank setLocation [expr {$x + 5001}] $y
    check_macros $block
}

expect_stop "a supply pin left open" {
    foreach inst [$block getInsts] {
        set pin [$inst findITerm VDD]
        if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
            $pin disconnect
            break
        }
    }
    check_supplies $block
}
