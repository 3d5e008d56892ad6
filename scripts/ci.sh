#!/usr/bin/env bash
# Steps of the continuous integration run, each counted as passed or failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
        tail -3 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name"
        tail -30 "$out/$name.log"
    fi
}

# sign-off verdicts that accept PARTIAL or OPEN, and only those
verdict() {
    local log=$1
    grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

signoff_function() {
    local level=$1
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/signoff_$level" \
        | tee "$out/signoff_$level.txt"
    verdict "$out/signoff_$level.txt"
}

signoff_design() {
    local level=$1
    signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/signoff_$level" \
        | tee "$out/signoff_$level.txt"
    verdict "$out/signoff_$level.txt"
}

signoff_early() {
    local level=$1
    local input=$2
    shift 2
    signoff run "signoff/$level.toml" --early "$input" "$@" --out "$out/early_$level" \
        | tee "$out/early_$level.txt"
    verdict "$out/early_$level.txt"
}

# TOOLS
step tools bash -c 'for tool in signoff make verilator openroad klayout; do command -v $tool || exit 1; done'

# UNIT TESTBENCHES
step unit_tests make unit-tests unit-bench-cases THREADS=4

# ALIGNMENT RUN AT FIVE SEEDS
step alignment make sim-align sim-align-cases

# MUTANT PROOFS
step mutant_proofs make mutant-proofs mutant-proof-cases

# CLOCK GATING AND FILL STEPS ON BAD INPUTS
step gating_cases make clock-mux-cases synth-gating-cases
step fill_cases make fill-cases

# RELEASE 1.5 CASES
# The unit cases fail on the 1.4 RTL and pass on the RTL with both patches.
step metal_units make metal-units-1.4 metal-units metal-units-cases

# RELEASE 2.1 REPAIR CASES
# The cases of the rejoin, the seek watchdog and the planner fail on the RTL
# of release 1.5 and pass on both products' repaired RTL. Their run on the
# RTL of release 2.0 reads the grade's old patch from the history, and is
# left to the release lists.
step repair_cases make repair-cases-before repair-cases repair-cases-broken
step repair_cases_g140 make GRADE=g140 repair-cases repair-cases-broken

# RELEASE 2.2 SAMPLING CASES
# The cases of the scheduler's sampled registers fail on the RTL of release
# 2.1 and pass on both products' RTL.
step sampling_cases make sampling-cases-before sampling-cases
step sampling_cases_g140 make GRADE=g140 sampling-cases-before sampling-cases

# RELEASE 2.3 CHOICE CASES
# The cases of a stopped choice of satellite fail on the RTL of release 2.2
# and pass on both products' RTL.
step choice_cases make choice-cases-before choice-cases
step choice_cases_g140 make GRADE=g140 choice-cases-before choice-cases

# RELEASE 2.0 CASES
# The deskew cases fail on the 1.5 RTL at the grade's period and pass on the
# grade's RTL, and the mutant 96 bench catches its mutant.
step grade_units make grade-units-1.5 grade-units grade-units-115 grade-units-cases
step mutant96 make mutant96-test mutant96-cases

# THROUGHPUT
# The workload's figure and the scheduler monitor at 7.142 ns on the grade's
# RTL, with the broken copies that each must catch.
step throughput make GRADE=g140 dwell-figure-rtl dwell-figure-cases dwell-spacing dwell-spacing-cases \
    DWELL_PERIODS=7.142 DWELL_SPACING_PERIODS=7.142

# FUNCTION
# The lane's RTL is the patched copy of the reset ECO, and the top's carries
# the metal and repair patches as well.
step eco_source make eco-design repair-design
step function_lane signoff_function reacq_lane_spares
step function_top signoff_function reacq_top_repair

# LAYOUT THROUGH PLACEMENT, EQUIVALENCE AND FLOORPLAN
step flow_lane make ci-flow
step floorplan_cases make check-floorplan-cases

# EARLY SIGN-OFF
step early_lane signoff_early reacq_lane build/reacq_lane/place.def
step synth_top make repair-synth REPAIR_LANE_DIR=build/reacq_lane/abstract
step early_top signoff_early reacq_top_repair build/repair/reacq_top/synth.v -D lane_views=build/reacq_lane/abstract

# THE 140 MHZ GRADE
# Its configurations with the locked testbench at 7.142 ns, and the early
# sign-off of its placed lane and of its top's synthesis on that lane.
step grade_source make GRADE=g140 grade-design
step function_lane_g140 signoff_design reacq_lane_g140
step function_top_g140 signoff_design reacq_top_g140
step flow_lane_g140 make GRADE=g140 place abstract
step early_lane_g140 signoff_early reacq_lane_g140 build/g140/reacq_lane/place.def
step synth_top_g140 make GRADE=g140 top-synth TOP_LANE_DIR=build/g140/reacq_lane/abstract
step early_top_g140 signoff_early reacq_top_g140 build/g140/reacq_top/synth.v -D lane_views=build/g140/reacq_lane/abstract

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
