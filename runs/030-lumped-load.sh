#!/bin/bash
# ============================================================================
# 030-lumped-load.sh  Input timing with the driving cell, model against flat
# ============================================================================
#
# Times every data input of the block with the constraints' driving cell in
# both the flat layout and the timing model, as a top-level timer would, and
# lists how far the model's setup and hold requirements lie from flat timing.
# The model check of the flow (make check-timing-model) drives both timings
# without the driving cell, so this difference is not part of it. Record 030
# gives the runs that it made.
#
# Usage, from the top of a checkout whose build folder holds a finished
# layout and its views:
#   runs/030-lumped-load.sh OUT_DIR CPUS MODE CORNER...
set -eu

out=$1
cpus=$2
mode=$3
shift 3
mkdir -p "$out"

show() {
    make --no-print-directory -s --eval 'show-%: ; @echo $($*)' "show-$1"
}

# Port timing with the driving cell kept and every data input of the
# video, stream and register interfaces listed
script=$out/port_timing_driven.tcl
sed -e '/^proc set_driving_cell {args} {}$/d' \
    -e 's/^set groups {$/set sampled_groups {/' \
    -e 's/^# {group port clock edge figure transition} -> ps, the worst over paths$/set groups [list inputs [lmap port [get_ports -filter \"direction == input\" {vid_in_* s_axis_t* s_axil_*}] {get_full_name $port}]]\n&/' \
    scripts/port_timing.tcl > "$script"
for pattern in '^proc set_driving_cell' '^set groups {$'; do
    if grep -q "$pattern" "$script"; then
        echo "lumped-load: $pattern is still in $script; scripts/port_timing.tcl has changed"
        exit 1
    fi
done
if ! grep -q '^set groups \[list inputs' "$script"; then
    echo "lumped-load: the input list was not placed in $script; scripts/port_timing.tcl has changed"
    exit 1
fi

# No input transitions, so that the driving cell sets them
: > "$out/no_slews.tcl"

views=$(show VIEWS_DIR)
status=0
for corner in "$@"; do
    libs=$(show "LIBS_$(case $corner in SS) echo SLOW;; FF) echo FAST;; *) echo TYPICAL;; esac)")
    stem=$out/${mode}_$corner
    PORT_SLEWS=$out/no_slews.tcl PORT_TIMING_DESIGN=flat PORT_TIMING_OUT=$stem.flat.tsv CHECK_MODE=$mode \
        CHECK_LIBS="$libs" CHECK_ODB=$(show FINAL_ODB) CHECK_SPEF=$views/spu_$corner.spef CONSTRAINTS_DIR=constraints \
        THREADS=4 taskset -c "$cpus" openroad -threads 4 -exit -no_init "$script" > "$stem.flat.log" 2>&1 \
        || { tail -n 5 "$stem.flat.log"; status=1; continue; }
    PORT_SLEWS=$out/no_slews.tcl PORT_TIMING_DESIGN=model PORT_TIMING_OUT=$stem.model.tsv CHECK_MODE=$mode \
        CHECK_LIBS="$libs" MODEL_LIB=$views/spu_${mode}_$corner.lib MODEL_EARLY_LIB=$views/spu_${mode}_${corner}_early.lib \
        CONSTRAINTS_DIR=constraints taskset -c "$cpus" sta -threads 4 -no_init -exit "$script" > "$stem.model.log" 2>&1 \
        || { tail -n 5 "$stem.model.log"; status=1; continue; }
    "$PYTHON_EXE" - "$stem.flat.tsv" "$stem.model.tsv" "$mode $corner" > "$stem.txt" <<'PY' || status=1
import csv
import sys

def read(path):
    with open(path) as stream:
        return {tuple(row[:6]): float(row[6]) for row in csv.reader(stream, delimiter="\t") if row[0] != "group"}

flat, model = read(sys.argv[1]), read(sys.argv[2])
if not flat or set(flat) != set(model):
    print(f"LUMPED LOAD FAIL {sys.argv[3]}: {len(flat)} flat and {len(model)} model figures do not pair")
    sys.exit(1)

# Model minus flat: a lower hold or a higher setup requirement in the model
hold = sorted((model[k] - flat[k], k) for k in flat if k[4] == "hold")
setup = sorted((model[k] - flat[k], k) for k in flat if k[4] == "setup")
ports = len({k[1] for k in flat})
print(f"{sys.argv[3]}: {len(flat)} figures of {ports} inputs with the driving cell")
for name, rows, worst in (("hold", hold, hold[:5]), ("setup", setup, setup[-5:][::-1])):
    print(f"  {name:5} model - flat: from {rows[0][0]:+.3f} to {rows[-1][0]:+.3f} ps")
    for diff, key in worst:
        print(f"    {key[1]:20} {key[5]:4} flat {flat[key]:9.3f} model {model[key]:9.3f} diff {diff:+.3f}")
PY
    cat "$stem.txt"
done
exit $status
