#!/bin/sh
# Stage after the antenna stage: one ECO round on its database (flow/eco_after_antenna.tcl), run by flow/eco.sh in a
# folder of its own (ANTENNA_ECO_DIR, with its reports and round stamp there), and then the antenna stage's rounds
# (flow/antenna.tcl) on that round's route, with the diodes' names closed up (flow/diode_names.tcl), up to
# ANTENNA_ROUNDS with diodes and a last that only checks.
# The ECO round reads the routing violations of the route that wrote its input (eco.sh reads them as route_drc.rpt
# in its report folder) and the antenna stage's last check (ANTENNA_REPORT), both found from the stage's
# antenna_rounds.txt: its last round only checked, or found nothing to repair, so the route before it wrote the
# database.
set -u
work=$ANTENNA_ECO_DIR
reports=$work/reports
mkdir -p "$reports"
last=$(sed -n 's/^round \([0-9][0-9]*\): .*/\1/p' "$REPORT_DIR/antenna_rounds.txt" | tail -1)
[ -n "$last" ] || { echo "antenna-eco: no round in $REPORT_DIR/antenna_rounds.txt"; exit 1; }
if [ "$last" -eq 1 ]; then drc=$ECO_DRC; else drc=$REPORT_DIR/antenna_drc_$((last - 1)).rpt; fi
report=$REPORT_DIR/antenna_round_$last.rpt
for file in "$drc" "$report"; do
    [ -f "$file" ] || { echo "antenna-eco: $file is missing"; exit 1; }
done
cp "$drc" "$reports/route_drc.rpt"
echo "antenna-eco: ECO round on $FLOW_INPUT, after antenna round $last ($report, routing violations $drc)"
FLOW_DIR=$work REPORT_DIR=$reports ANTENNA_REPORT=$report FLOW_OUTPUT=$work/eco.odb \
    ECO_ROUNDS=flow/eco_after_antenna.tcl ECO_KEY_FILES="$ECO_KEY_FILES $report" sh flow/eco.sh || exit 1

# The diodes that the round removed leave gaps in their names, at which repair_antennas crashes
# (flow/diode_names.tcl).
FLOW_INPUT=$work/eco.odb FLOW_OUTPUT=$work/eco_named.odb $OPENROAD_RUN flow/diode_names.tcl || exit 1

# ANTENNA ROUNDS ON THE ROUND'S ROUTE
# A round with no net over the ratio ends the rounds if the route before it left no routing violation; otherwise it
# has routed again the cells at those violations, and the next round checks that route.
rm -f "$reports/antenna_rounds.txt"
input=$work/eco_named.odb
drc=$reports/eco_drc_1.rpt
round=1
while [ $round -le $((ANTENNA_ROUNDS + 1)) ]; do
    if [ $round -le "$ANTENNA_ROUNDS" ]; then repair=1; else repair=0; fi
    ANTENNA_ROUND=$round ANTENNA_REPAIR=$repair ANTENNA_DRC_INPUT=$drc REPORT_DIR=$reports FLOW_INPUT=$input \
        FLOW_OUTPUT=$work/antenna_$round.odb $OPENROAD_RUN flow/antenna.tcl || exit 1
    input=$work/antenna_$round.odb
    if grep -q "^round $round: 0 nets" "$reports/antenna_rounds.txt" && [ ! -s "$drc" ]; then break; fi
    drc=$reports/antenna_drc_$round.rpt
    round=$((round + 1))
done
cp "$input" "$FLOW_OUTPUT"
