#!/bin/bash
# Ray engine ECO stage
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
route_signoff=${ROUTE_SIGNOFF:-build/signoff/route}
clock_signoff=${CLOCK_SIGNOFF:-build/signoff/clock}
route_env=(env LD_PRELOAD="${ROUTE_MALLOC:?}" MALLOC_CONF="${ROUTE_MALLOC_CONF:?}")
measure=(/usr/bin/time -f 'Elapsed %e s, peak memory %M kB')

# Move the tree buffers that drive loads over the slew limit
rm -f "$flow_dir/5_2_clock_edit.odb" "$flow_dir/5_2_clock.odb"
ECO_SPEF_SLOW=$route_signoff/parasitics/SS.spef ECO_SPEF_FAST=$route_signoff/parasitics/FF.spef \
    "$openroad" -no_init -threads "$threads" -exit flow/eco_clock.tcl
base=5_2_route
spef_dir=$route_signoff

# Route the moved buffers' nets and read sign-off's parasitics again
# The moves change the clock arrival of every register below them, so the
# timing repair that follows works on a fresh extraction.
if [ -f "$flow_dir/5_2_clock_edit.odb" ]; then
    echo "Clock ECO route"
    ECO_ROUTE_STEM=5_2_clock "${route_env[@]}" "${measure[@]}" flow/eco_route.sh
    echo "Sign-off parasitics and slack of $flow_dir/5_2_clock.odb"
    status=0
    signoff run signoff/ray_engine.toml -j "$threads" -D stage=5_2_clock --only parasitics,slack \
        --out "$clock_signoff" || status=$?
    [ "$status" -le 1 ]
    test -s "$clock_signoff/parasitics/SS.spef"
    test -s "$clock_signoff/parasitics/FF.spef"
    base=5_2_clock
    spef_dir=$clock_signoff
fi

# Repair timing on sign-off's parasitics, then route the changes
ECO_BASE=$base "$openroad" -no_init -threads "$threads" -exit flow/extract.tcl
ECO_BASE=$base ECO_SPEF_SLOW=$spef_dir/parasitics/SS.spef ECO_SPEF_FAST=$spef_dir/parasitics/FF.spef \
    "${measure[@]}" "$openroad" -no_init -threads "$threads" -exit flow/eco.tcl
ECO_SPEF_SLOW=$spef_dir/parasitics/SS.spef ECO_SPEF_FAST=$spef_dir/parasitics/FF.spef \
    "$openroad" -no_init -threads "$threads" -exit flow/eco_shift.tcl
"${route_env[@]}" "${measure[@]}" flow/eco_route.sh
