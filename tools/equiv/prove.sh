#!/usr/bin/env bash
# Equivalence proof of one netlist

set -euo pipefail

level=$EQUIV_LEVEL
name="equivalence $level $EQUIV_NAME"
if [[ -z ${EQUIV_RTL// } || -z ${EQUIV_LIBS// } ]]; then
    echo "$name: no RTL or no libraries given"
    exit 1
fi

# start a clean folder on the real path
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so the proof runs in the
# real path of its folder and reads everything from in/ below it.
[[ -n $EQUIV_RUN ]]
rm -rf "$EQUIV_RUN"
mkdir -p "$EQUIV_RUN/in"
run=$(realpath "$EQUIV_RUN")
echo "$name: $EQUIV_NETLIST"

# copy the stages of synthesis as hints
if [[ ! -d $EQUIV_STAGES ]]; then
    echo "$name: no stages in $EQUIV_STAGES, so synthesize again"
    exit 1
fi
cp -r "$EQUIV_STAGES" "$run/in/stages"

# resolve the libraries
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(realpath -e "$lib")")
done

# write the reference without the scan outputs
# Stitching drives scan_out from the chains where the RTL ties it low, so the port leaves both designs.
ref_options=(--top "$level" --remove-port scan_out --threads "$EQUIV_THREADS" --findings "$run/findings.txt")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in $EQUIV_BLACKBOXES; do
    ref_options+=(--blackbox "$box")
done
if ! $SYNTH ref "${ref_options[@]}" -o "$run/in/ref.v" $EQUIV_RTL > "$run/ref.log" 2>&1; then
    cat "$run/ref.log"
    echo "$name: the reference could not be written"
    exit 1
fi

# compare with a synthesized netlist in place of the RTL, where one is given
# A metal-only change keeps the base's cells, so its final netlist is compared with the synthesis of the
# changed RTL, and the base synthesis's stages, which describe other RTL, are no hints for it.
if [[ -n ${EQUIV_GOLDEN:-} ]]; then
    $PYTHON scripts/equiv_netlist.py --top "$level" --drop-port scan_out --drop-unconnected "$EQUIV_GOLDEN" "$run/in/ref.v"
    rm -rf "$run/in/stages"
fi

# copy the netlist without the scan outputs and the fillers, decaps and taps
$PYTHON scripts/equiv_netlist.py --top "$level" --drop-port scan_out --drop-unconnected "$EQUIV_NETLIST" "$run/in/net.v"

# complete the job with threads and libraries
{
    if [[ -n ${EQUIV_GOLDEN:-} ]]; then
        grep -v '^hints:' "$EQUIV_JOB"
    else
        cat "$EQUIV_JOB"
    fi
    echo
    echo "threads: $EQUIV_THREADS"
    liberty=$(printf "'%s', " "${libs[@]}")
    echo "liberty_files: [${liberty%, }]"
} > "$run/job.yaml"

# run the proof
# Only exit 0 is a proof. Exit 2 (no answer) fails as well, since a real difference can end that way.
start=$(date +%s)
status=0
(cd "$run" && $EQUIV --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' "$run/eqcheck.out" | cut -c10-300 || true)
echo "$name: ${verdict:-no verdict}"
grep -m3 -o 'Found difference for .*' "$run/eqcheck.out" | sed "s/^/$name: /" || true
echo "$name: exit $status after $seconds s, files in $EQUIV_RUN"
printf "%s\t%s\t%s\t%s\n" "$level" "$EQUIV_NAME" "$status" "$seconds" > "$run/result.tsv"
exit $status
