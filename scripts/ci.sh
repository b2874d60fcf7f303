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

# Model and generated files
step model python3 -m unittest discover -s model
step generator_search make generator-search
step sine_table bash -c 'python3 scripts/make_sine_table.py build/ci/cnr_sine_table.sv && cmp build/ci/cnr_sine_table.sv rtl/common/cnr_sine_table.sv'

# Function at each level
step signoff_top_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top.toml --only lock,design,bench,coverage,mutants
step signoff_engine_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_engine.toml --only lock,design,bench,coverage,mutants
step reset_xcheck make xcheck

# Release 1.4: the patched copy's model, function and four-state check
step eco_source make eco-source
step eco_model make eco-model
step signoff_eco_function verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/cnr_top-eco.function
step eco_xcheck make eco-xcheck

# Flow at full size to GDS, with the netlist proved equal to the RTL
step flow make ci-flow
step gds bash -c 'make LEVEL=cnr_engine gds && make LEVEL=cnr_top gds'
step flow_gate python3 scripts/flow_gate.py
step flow_gate_self_test python3 scripts/flow_gate.py --self-test

# Release 1.4: the metal-only ECO on the routed top of release 1.3, proved
# equal to the patched RTL, with its gate and the frozen check against 1.3
step eco_flow make LEVEL=cnr_top_eco flow equiv gds
step eco_gate python3 scripts/flow_gate.py --levels cnr_top_eco
step eco_layout verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top_eco.toml --only frozen,placement,antenna --out build/signoff/cnr_top-eco.layout
step eco_xor make xor-base-layers

# Placement, macros, supplies and routing of each level
step layout_engine verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_engine.toml --only placement,macros,grid,routing --out build/signoff/cnr_engine.layout
step layout_top verdict "(PARTIAL|OPEN)" signoff run signoff/cnr_top.toml --only placement,macros,grid,routing --out build/signoff/cnr_top.layout

# Constraints on the placed levels
step early_engine verdict PARTIAL signoff run signoff/cnr_engine.toml --early build/cnr_engine/place.def
step early_top verdict PARTIAL signoff run signoff/cnr_top.toml --early build/cnr_top/place.def

# Floorplan, scan and the targets that sign-off does not measure
step floorplan_engine python3 scripts/check_floorplan.py --level cnr_engine build/cnr_engine/eco.def
step floorplan_top python3 scripts/check_floorplan.py build/cnr_top/eco.def
step floorplan_self_test python3 scripts/check_floorplan.py --self-test build/cnr_top/eco.def
step floorplan_eco python3 scripts/check_floorplan.py build/cnr_top_eco/eco.def
step parasitics_engine verdict PARTIAL signoff run signoff/cnr_engine.toml --only parasitics --out build/signoff/cnr_engine.parasitics
step parasitics_top verdict PARTIAL signoff run signoff/cnr_top.toml --only parasitics --out build/signoff/cnr_top.parasitics
flat_runs="FLAT_TOP_RUN=build/signoff/cnr_top.parasitics FLAT_ENGINE_RUN=build/signoff/cnr_engine.parasitics"
step checks make checks $flat_runs
step checks_self_test make checks-self-test $flat_runs
step hier_timing make compare-hier-timing $flat_runs
step hier_timing_self_test make compare-hier-timing-self-test $flat_runs
step scan_engine make LEVEL=cnr_engine scan-sim
step scan_top make LEVEL=cnr_top scan-sim
step scan_eco make LEVEL=cnr_top_eco scan-sim

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
