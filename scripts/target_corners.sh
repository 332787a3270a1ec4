#!/bin/sh
# Runs a target script in one timing session for each corner named after it
set -u
: "${TARGET_DB:?names the layout database}"
: "${LAYOUT:?gives the layout tool's command}"
[ $# -ge 2 ] || { echo "usage: target_corners.sh SCRIPT CORNER..."; exit 2; }
script=$1
shift

# Parasitics of a routed database, from its DEF, extracted once by the command in EXTRACT and
# kept until the DEF, the rules or the extraction script change. TARGET_SPEF given from outside
# takes their place, and without EXTRACT each session extracts for itself.
def=${TARGET_DB%.odb}.def
if [ -z "${TARGET_SPEF:-}" ] && [ -n "${EXTRACT:-}" ] && [ -f "$def" ] \
    && awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} nets && /ROUTED/{found = 1; exit} END{exit !found}' "$def"; then
    spef=build/targets/$(basename "${TARGET_DB%.odb}").spef
    rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
    inputs=$(cat "$def" "$rules" flow/extract.tcl | sha256sum | cut -c1-64)
    if [ ! -f "$spef" ] || [ "$(cat "$spef.inputs" 2>/dev/null)" != "$inputs" ]; then
        mkdir -p build/targets
        rm -f "$spef.inputs"
        echo "extraction: $def"
        EXTRACT_DEF=$def EXTRACT_SPEF=$spef.$$ env $EXTRACT flow/extract.tcl > build/targets/extract.log 2>&1 \
            || { tail -5 build/targets/extract.log; echo "extraction failed, see build/targets/extract.log"; exit 1; }
        mv "$spef.$$" "$spef"
        echo "$inputs" > "$spef.inputs"
    fi
    TARGET_SPEF=$spef
    TARGET_PARASITICS="extracted from $def with the platform's rules and via resistances"
    export TARGET_SPEF TARGET_PARASITICS
fi

# Every corner runs, even after a miss, so that the log holds every figure. Each session's whole
# output goes to its own log, and from its database line on, or its end where it has none, here.
mkdir -p build/targets/sessions
status=0
for corner in "$@"; do
    log=build/targets/sessions/$(basename "$script" .tcl).$corner.log
    CORNERS=$corner env $LAYOUT "$script" > "$log" 2>&1 || status=1
    if grep -q '^database:' "$log"; then sed -n '/^database:/,$p' "$log"; else tail -15 "$log"; fi
done
exit $status
