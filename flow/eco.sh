#!/bin/sh
# ECO stage: extraction in a session of its own, then the round of ECO_TCL. A round that would reroute more than
# ECO_MAX_NETS nets (exit 3) is repeated with layout repair alone. When the router stops on a pin without an
# access point (DRT-1231), on a cell that the round did not touch but whose neighbour it changed, the round is
# repeated with that pin's net routed again too, at most three times.
set -u
reports=$REPORT_DIR
rm -f "$reports/eco_access_pins.txt"
$OPENROAD_RUN flow/eco_extract.tcl || exit 1

round=$ECO_TCL
attempt=1
while :; do
    ECO_TCL=$round $OPENROAD_RUN flow/eco.tcl > "$reports/eco_session.log" 2>&1
    status=$?
    cat "$reports/eco_session.log"
    if [ $status -eq 3 ] && [ "$round" != flow/eco_layout.tcl ]; then
        round=flow/eco_layout.tcl
        continue
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$reports/eco_session.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$pin" ] && [ $attempt -le 3 ]; then
        echo "eco: $pin has no access point, round repeated with its net"
        echo "$pin" >> "$reports/eco_access_pins.txt"
        attempt=$((attempt + 1))
        continue
    fi
    exit $status
done
