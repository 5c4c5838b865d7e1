#!/bin/sh
# Cut a DEF to the sections that the floorplan check reads
# Nets, tracks and fill are dropped and the component count is corrected,
# so that a routed layout makes a case of a few hundred kilobytes.
# usage: cut_def.sh IN.def | gzip -9 -n > CASE.def.gz
set -eu
kept=$(awk '/^COMPONENTS /{c=1; next} /^END COMPONENTS/{c=0} c && /^ *- / && !/(FILLER|DECAP)/ {n++} END {print n}' "$1")
awk -v kept="$kept" '
  /^NETS / || /^SPECIALNETS / { skip = 1 }
  /^END NETS/ || /^END SPECIALNETS/ { skip = 0; next }
  skip { next }
  /^TRACKS / || /^GCELLGRID / { next }
  /^COMPONENTS / { print "COMPONENTS " kept " ;"; next }
  /^ *- .*(FILLER|DECAP)/ { next }
  { print }
' "$1"
