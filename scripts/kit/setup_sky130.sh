#!/usr/bin/env bash
# Run-time copies of the sky130 SRAM views for the flow, under build/kit/sky130/
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
pdk_root=${PDK_ROOT:?PDK_ROOT is not set}
macro=sky130_sram_1kbyte_1rw1r_32x256_8
source_dir=$pdk_root/sky130A/libs.ref/sky130_sram_macros
source_lib=$source_dir/lib/${macro}_TT_1p8V_25C.lib
source_lef=$source_dir/lef/$macro.lef
out=${1:-$root/build/kit/sky130}

for file in "$source_lib" "$source_lef"; do
    [ -r "$file" ] || { echo "setup_sky130: cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"
work=$(mktemp -d "$out/.work.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Liberty without the 0.04 ns pin limits
# The address, mask and read-address buses carry max_transition 0.04, which no
# driver meets at the slow corner, so repair_design stops on them (RSZ-0090).
# The pins fall back to the library's default_max_transition, and the SDC sets
# the limit that sign-off holds them to.
awk '/^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*$/ { removed++; next } { print }
     END { if (removed != 3) { print "expected 3 max_transition lines, found " removed > "/dev/stderr"; exit 1 } }' \
    "$source_lib" > "$work/$macro.lib"

# LEF with a gate area on every input pin
# The kit's abstract states no antenna values, so the router's antenna check
# would pass nets that break the rule inside the GDS.
awk '
    /^[ \t]*PIN[ \t]/ { pin = $2 }
    { print }
    /^[ \t]*DIRECTION[ \t]+INPUT[ \t]*;/ && pin != "" { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
    /^[ \t]*END[ \t]/ && $2 == pin { pin = "" }
    END { if (added != 57) { print "expected 57 input pins, found " added > "/dev/stderr"; exit 1 } }
' "$source_lef" > "$work/$macro.lef"

# Record of what the copies came from
(
    cd "$work"
    sha256sum "$source_lib" "$source_lef" | sed "s|$pdk_root|\$PDK_ROOT|"
    sha256sum "$macro.lib" "$macro.lef"
) > "$work/manifest.sha256"

for file in "$macro.lib" "$macro.lef" manifest.sha256; do
    if ! cmp -s "$work/$file" "$out/$file"; then
        mv "$work/$file" "$out/$file"
        echo "setup_sky130: wrote $out/$file"
    fi
done
echo "setup_sky130: $out is up to date"
