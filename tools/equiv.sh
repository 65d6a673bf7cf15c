#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a netlist against its RTL
# ============================================================================
set -euo pipefail

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

setting() {
    if [ -z "${!1:-}" ]; then
        echo "equiv.sh: $1 is not set" >&2
        exit 5
    fi
    printf '%s' "${!1}"
}

top=$(setting EQUIV_TOP)
sources=$(setting EQUIV_SOURCES)
libraries=$(setting EQUIV_LIBS)
netlist=$(setting EQUIV_NETLIST)
removed_ports=$(setting EQUIV_REMOVED_PORTS)
hints=$(setting EQUIV_HINTS)
job=$(setting EQUIV_JOB)
folder=$(setting EQUIV_FOLDER)
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-240}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

# The checker refuses paths through symbolic links and inputs in its own
# working folder, so it runs in the real folder with the inputs in in/.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
hints=$(realpath "$hints")
rm -f "$folder/equiv.txt"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_options=(--top "$top" --threads "$threads" --findings "$folder/in/ref.findings")
liberty=""
for library in $libraries; do
    ref_options+=(--lib "$library")
    liberty+="${liberty:+, }'$(realpath "$library")'"
done
for port in $removed_ports; do
    ref_options+=(--remove-port "$port")
done

"$synth" ref "${ref_options[@]}" -o "$folder/in/ref.v" $sources > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 4; }

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

cp "$netlist" "$folder/in/candidate.v"

# The control rule counts the scan data pins as readers that the RTL lacks,
# although scan_en holds them off. Its run takes a copy with SCD tied low.
sed -E "s/\.SCD\([^)]*\)/.SCD(1'b0)/" "$netlist" > "$folder/in/controls.v"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run() {
    local name=$1 candidate=$2 control_rule=$3
    sed -e "s|@TOP@|$top|g" \
        -e "s|@CANDIDATE@|$candidate|g" \
        -e "s|@LIBERTY@|$liberty|g" \
        -e "s|@CONTROL_RULE@|$control_rule|g" \
        -e "s|@HINTS@|$hints|g" \
        -e "s|@THREADS@|$threads|g" \
        -e "s|@WALL@|$wall|g" \
        -e "s|@NAME@|$name|g" \
        "$job" > "$folder/$name.yaml"
    if grep -qE "@[A-Z_]+@" "$folder/$name.yaml"; then
        echo "equiv.sh: $name.yaml keeps a word that was not filled in" >&2
        exit 4
    fi

    local status=0
    ( cd "$folder" && timeout $((wall + 120)) "$equiv" --config "$name.yaml" ) \
        > "$folder/$name.log" 2>&1 || status=$?

    local verdict
    verdict=$(grep -m1 -o 'Verdict: .*' "$folder/$name.log" || true)
    echo "$name: ${verdict:-no verdict, exit $status}"
    if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
        grep -E 'diagnosis|Found difference' "$folder/$name.log" | head -8 || true
        exit $((status == 0 ? 1 : status))
    fi
    echo "$name: $verdict" >> "$folder/equiv.new"
}

rm -f "$folder/equiv.new"
run proof candidate.v off
run controls controls.v on
mv "$folder/equiv.new" "$folder/equiv.txt"
