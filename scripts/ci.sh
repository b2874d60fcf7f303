#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# Check a sign-off verdict line
verdict() {
    local expected=$1
    shift
    "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF $expected"
}

# Tool names outside tools/
step tool_names make tool-names
step tool_names_self_test make tool-names-self-test

# Model and generated files
step model python3 -m unittest discover -s model
step generator_search make generator-search
step sine_table bash -c 'python3 scripts/make_sine_table.py build/ci/cnr_sine_table.sv && cmp build/ci/cnr_sine_table.sv rtl/common/cnr_sine_table.sv'
step grade_designs bash -c 'python3 scripts/grade_design.py --period 6.666 design.json --check signoff/designs/cnr_top_150.json && python3 scripts/grade_design.py --period 6.666 signoff/designs/cnr_engine.json --check signoff/designs/cnr_engine_150.json'

# Function at each level, with the mutants at 130 MHz and the testbench at
# both grades
step signoff_top_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top.toml --only lock,design,bench,coverage,mutants
step signoff_engine_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_engine.toml --only lock,design,bench,coverage,mutants
step signoff_top_150_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top_150.toml --only lock,design,bench
step signoff_engine_150_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_engine_150.toml --only lock,design,bench
step reset_xcheck make xcheck
step table_reset make table-reset
step table_reset_mutant make table-reset-mutant

# Flow at full size to GDS at 150 MHz, with the netlist proved equal to the RTL
step flow make ci-flow
step gds bash -c 'make LEVEL=cnr_engine gds views && make LEVEL=cnr_top gds'
step flow_gate python3 scripts/flow_gate.py
step flow_gate_self_test python3 scripts/flow_gate.py --self-test

# Workload power of each level at 150 MHz, beside the steps below
# Its activity feeds the electromigration analysis. The runs take the
# lowest priority, so that the steps beside them keep their pace.
nice -n 19 signoff run signoff/cnr_engine_150.toml --only power --out build/signoff/cnr_engine_150.power \
    > "$log_dir/power_engine.log" 2>&1 &
power_engine=$!
nice -n 19 signoff run signoff/cnr_top_150.toml --only power --out build/signoff/cnr_top_150.power \
    > "$log_dir/power_top.log" 2>&1 &
power_top=$!

# Supply current per pin shape of run T35 against the integration notes
step supply_current make supply-current
step supply_current_self_test make supply-current-self-test

# Placement, macros, supplies and routing of each level
step layout_engine verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_engine.toml --only placement,macros,grid,routing --out build/signoff/cnr_engine.layout
step layout_top verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top.toml --only placement,macros,grid,routing --out build/signoff/cnr_top.layout

# Constraints on the placed levels, at both grades
step early_engine verdict PARTIAL signoff run signoff/cnr_engine.toml --early build/cnr_engine/place.def
step early_top verdict PARTIAL signoff run signoff/cnr_top.toml --early build/cnr_top/place.def
step early_engine_150 verdict PARTIAL signoff run signoff/cnr_engine_150.toml --early build/cnr_engine/place.def --out build/signoff/cnr_engine_150.early
step early_top_150 verdict PARTIAL signoff run signoff/cnr_top_150.toml --early build/cnr_top/place.def --out build/signoff/cnr_top_150.early

# Floorplan, scan and the targets that sign-off does not measure, at both
# grades from one extraction
step floorplan_engine python3 scripts/check_floorplan.py --level cnr_engine build/cnr_engine/eco.def
step floorplan_top python3 scripts/check_floorplan.py build/cnr_top/eco.def
step floorplan_self_test python3 scripts/check_floorplan.py --self-test build/cnr_top/eco.def
step parasitics_engine verdict PARTIAL signoff run signoff/cnr_engine_150.toml --only parasitics --out build/signoff/cnr_engine.parasitics
step parasitics_top verdict PARTIAL signoff run signoff/cnr_top_150.toml --only parasitics --out build/signoff/cnr_top.parasitics

# Electromigration at 150 MHz, judged at the fast corner, from the power and
# parasitics runs, beside the checks below and at the lowest priority
power_runs() {
    local status=0
    wait "$power_engine" || status=1
    wait "$power_top" || status=1
    cat "$log_dir/power_engine.log" "$log_dir/power_top.log"
    tail -n 1 "$log_dir/power_engine.log" | grep -q "^SIGNOFF PARTIAL" || status=1
    tail -n 1 "$log_dir/power_top.log" | grep -q "^SIGNOFF PARTIAL" || status=1
    return $status
}
em_runs="EM_CORNERS=fast EM_RUN_cnr_engine=build/signoff/cnr_engine_150.power EM_RUN_cnr_top=build/signoff/cnr_top_150.power
    EM_PARASITICS_cnr_engine=build/signoff/cnr_engine.parasitics/parasitics
    EM_PARASITICS_cnr_top=build/signoff/cnr_top.parasitics/parasitics"
step power_150 power_runs
(
    nice -n 19 make em-grade GRADE=150 $em_runs > "$log_dir/em_150.out" 2>&1
    echo $? > "$log_dir/em_150.status"
    nice -n 19 make em-self-test GRADE=150 $em_runs > "$log_dir/em_self_test.out" 2>&1
    echo $? > "$log_dir/em_self_test.status"
) &
em_job=$!

# Give the result of one part of the electromigration job
em_result() {
    wait "$em_job" 2>/dev/null
    cat "$log_dir/$1.out"
    [ "$(cat "$log_dir/$1.status" 2>/dev/null)" = 0 ]
}
flat_runs="FLAT_TOP_RUN=build/signoff/cnr_top.parasitics FLAT_ENGINE_RUN=build/signoff/cnr_engine.parasitics"
step checks_130 make checks GRADE=130 $flat_runs
step checks_150 make checks GRADE=150 $flat_runs
step checks_self_test make checks-self-test $flat_runs
step hier_timing_130 make compare-hier-timing GRADE=130 $flat_runs
step hier_timing_150 make compare-hier-timing GRADE=150 $flat_runs
step hier_timing_self_test make compare-hier-timing-self-test $flat_runs
step scan_engine make LEVEL=cnr_engine scan-sim
step scan_top make LEVEL=cnr_top scan-sim

# Results of the electromigration job
step em_150 em_result em_150
step em_self_test em_result em_self_test

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
