#!/bin/bash
# ============================================================================
# 019-groute-repeat.sh  Run 019's repeat trial of the global-route stage
# ============================================================================
#
# Runs flow/groute.tcl on a given clock-tree database with the flow's own
# environment (the backend_env of flow/backend.mk), writes the database, its
# log and a sorted list of every instance with its master, position and
# orientation, and compares that list with a reference list if one is given.
# Record 019 gives the runs that it made and what they found.
#
# Usage, from the top of a checkout whose build folder holds build/tech:
#   runs/019-groute-repeat.sh CTS_ODB OUT_DIR TAG THREADS CPUS [REFERENCE_LIST] [-- PREFIX...]
#   runs/019-groute-repeat.sh --list ODB OUT_DIR TAG CPUS
# PREFIX is a command put in front of taskset, such as 'setarch -R' (address
# layout randomization off). --list writes only the instance list of an
# existing database, such as a build's build/backend/groute.odb.
set -eu

list_instances() {  # database, tag, cpus
    cat > "$out/instances.tcl" <<'TCL'
read_db $::env(LIST_DB)
set channel [open $::env(LIST_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
}
close $channel
TCL
    LIST_DB=$1 LIST_OUT=$out/instances_$2.unsorted \
        taskset -c "$3" openroad -exit -no_init "$out/instances.tcl" > "$out/instances_$2.log" 2>&1
    sort "$out/instances_$2.unsorted" > "$out/instances_$2.txt"
    rm -f "$out/instances_$2.unsorted"
    [ -s "$out/instances_$2.txt" ] || { echo "$2: no instance list" >&2; exit 1; }
}

if [ "${1:-}" = "--list" ]; then
    [ $# -eq 5 ] || { echo "usage: $0 --list ODB OUT_DIR TAG CPUS" >&2; exit 2; }
    [ -f "$2" ] || { echo "no database $2" >&2; exit 1; }
    out=$(realpath -m "$3"); mkdir -p "$out"
    list_instances "$(realpath "$2")" "$4" "$5"
    echo "$4: $(wc -l < "$out/instances_$4.txt") instances listed"
    exit 0
fi
if [ $# -lt 5 ]; then
    echo "usage: $0 CTS_ODB OUT_DIR TAG THREADS CPUS [REFERENCE_LIST] [-- PREFIX...]" >&2
    exit 2
fi
cts=$(realpath "$1"); out=$(realpath -m "$2"); tag=$3; threads=$4; cpus=$5; shift 5
reference=""
if [ $# -gt 0 ] && [ "$1" != "--" ]; then reference=$(realpath "$1"); shift; fi
if [ $# -gt 0 ] && [ "$1" = "--" ]; then shift; fi
prefix="$*"
mkdir -p "$out"
[ -f "$cts" ] || { echo "no database $cts" >&2; exit 1; }

make -s --no-print-directory --eval="groute-repeat: ; \$(backend_env) THREADS=$threads \
    BACKEND_REPORTS=$out/reports_$tag STAGE_IN=$cts STAGE_OUT=$out/groute_$tag.odb \
    $prefix taskset -c $cpus openroad -threads $threads -exit -no_init flow/groute.tcl > $out/groute_$tag.log 2>&1" \
    groute-repeat THREADS="$threads"

list_instances "$out/groute_$tag.odb" "$tag" "$cpus"
grep -E 'RSZ-0051|RSZ-0045|RSZ-0032' "$out/groute_$tag.log" | sed "s/^/$tag: /"
if [ -n "$reference" ]; then
    differing=$(diff "$reference" "$out/instances_$tag.txt" | grep -c '^>' || true)
    echo "$tag: $differing instances differ from $(basename "$reference")"
    diff "$reference" "$out/instances_$tag.txt" | grep '^[<>]' | head -20 || true
fi
