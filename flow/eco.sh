#!/bin/sh
# ECO stage: the rounds of ECO_ROUNDS in turn, each on its own extraction of the database that the round before
# wrote (flow/eco_extract.tcl, a session of its own), and each rerouting what it changed, so that every round
# times the clock and signal nets that the round before edited on their routes, not on the placement estimate.
# A round that would reroute more than ECO_MAX_NETS nets (exit 3) is repeated with layout repair alone. When the
# router stops on a pin without an access point (DRT-1231), on a cell that the round did not touch but whose
# neighbour it changed, the round is repeated with that pin's net routed again too, at most three times.
# A round whose digest equals the one stamped when it last ended is kept with its outputs, so that a change to a
# later round does not run the earlier ones again (about 53 minutes in run R37). The digest covers the round's
# number, script and output, the settings named in ECO_KEY_SETTINGS, the files in ECO_KEY_FILES (libraries and
# constraints), its input database, the routing report that it reads, and this file, flow/eco.tcl,
# flow/eco_extract.tcl, flow/eco_layout.tcl and the round's script with every flow script that these source.
# Each round writes its part of eco_timing.txt, which is joined at the end.
set -u
reports=$REPORT_DIR
input=$FLOW_INPUT
drc=$reports/route_drc.rpt
rounds=$(echo $ECO_ROUNDS | wc -w)
number=0
rm -f "$reports/eco_timing.txt"
mkdir -p "$FLOW_DIR/stamps"
# The given flow scripts and those that they source, in turn.
sourced() {
    all=$*
    new=$*
    while [ -n "$new" ]; do
        found=$(sed -n 's/^[[:space:]]*source \(flow\/[^[:space:];]*\).*/\1/p' $new | sort -u) || return 1
        new=
        for file in $found; do
            case " $all " in *" $file "*) ;; *) all="$all $file"; new="$new $file" ;; esac
        done
    done
    echo $all
}
for script in $ECO_ROUNDS; do
    number=$((number + 1))
    if [ $number -eq $rounds ]; then output=$FLOW_OUTPUT; else output=${FLOW_OUTPUT%.odb}_$number.odb; fi
    stamp=$FLOW_DIR/stamps/eco_round_$number
    scripts=$(sourced flow/eco.sh flow/eco.tcl flow/eco_extract.tcl flow/eco_layout.tcl "$script") || exit 1
    for file in $ECO_KEY_FILES $scripts "$input" "$drc"; do
        [ -f "$file" ] || { echo "eco: $file is missing"; exit 1; }
    done
    key=$({ echo "$number $script $output $scripts"
            for name in $ECO_KEY_SETTINGS; do printenv "$name" || echo "$name unset"; done
            cat $ECO_KEY_FILES $scripts "$input" "$drc"; } | sha256sum | cut -d' ' -f1)
    kept=1
    for file in "$output" "$reports/eco_timing_$number.txt" "$reports/eco_drc_$number.rpt"; do
        [ -f "$file" ] || kept=0
    done
    if [ $kept -eq 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
        echo "eco: round $number of $rounds ($script), $input to $output: inputs unchanged, kept"
        input=$output
        drc=$reports/eco_drc_$number.rpt
        continue
    fi
    rm -f "$stamp"
    echo "eco: round $number of $rounds ($script), $input to $output"
    rm -f "$reports/eco_access_pins.txt"
    FLOW_INPUT=$input $OPENROAD_RUN flow/eco_extract.tcl || exit 1
    round=$script
    attempt=1
    while :; do
        log=$reports/eco_session_$number.log
        rm -f "$reports/eco_timing_$number.txt"
        ECO_TCL=$round ECO_ROUND=$number ECO_DRC_INPUT=$drc FLOW_INPUT=$input FLOW_OUTPUT=$output \
            $OPENROAD_RUN flow/eco.tcl > "$log" 2>&1
        status=$?
        cat "$log"
        if [ $status -eq 3 ] && [ "$round" != flow/eco_layout.tcl ]; then
            round=flow/eco_layout.tcl
            continue
        fi
        pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | head -1)
        if [ $status -ne 0 ] && [ -n "$pin" ] && [ $attempt -le 3 ]; then
            echo "eco: $pin has no access point, round repeated with its net"
            echo "$pin" >> "$reports/eco_access_pins.txt"
            attempt=$((attempt + 1))
            continue
        fi
        [ $status -eq 0 ] || exit $status
        break
    done
    echo "$key" > "$stamp"
    input=$output
    drc=$reports/eco_drc_$number.rpt
done
for number in $(seq 1 $rounds); do cat "$reports/eco_timing_$number.txt"; done > "$reports/eco_timing.txt"
