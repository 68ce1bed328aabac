#!/bin/bash
# Ray engine ECO route with retries

flow_dir=${FLOW_DIR:-build/flow}
stem=${ECO_ROUTE_STEM:-5_3_eco}
rm -f "$flow_dir/${stem}_extra_nets.txt"
for attempt in 1 2 3 4; do
    echo "ECO route, attempt $attempt"
    ${OPENROAD:-openroad} -no_init -threads "${THREADS:-4}" -exit flow/eco_route.tcl
    status=$?
    if [ $status -eq 0 ]; then exit 0; fi
    if [ $status -ne 3 ]; then exit $status; fi
done
echo "ECO route: still DRT-1231 after four attempts"
exit 1
