#!/bin/sh
# Runs flow/eco_route.tcl until the router no longer stops with DRT-1231 (a pin without an access
# point). Each such stop adds the pin to the list whose nets lose their wires before the next
# attempt; any other failure, or a fourth stop, fails the stage. Settings as for flow/eco_route.tcl,
# with ECO_LOG, the log of the attempts.
#
# The list is kept beside the checksum of the edited database. A later route of the same database
# starts with those nets freed, which is the database that the last attempt routed, so an interrupted
# or repeated route does not meet the same stops again; any other database starts with an empty list.
set -u
pins="$ECO_OUT_DB.free_pins"
edited=$(sha256sum < "$ECO_EDIT_DB")
if [ "$(cat "$pins.edit" 2>/dev/null)" != "$edited" ]; then
  : > "$pins"
  echo "$edited" > "$pins.edit"
fi
attempt=1
while :; do
  echo "eco_route.sh: attempt $attempt" >> "$ECO_LOG"
  if ECO_FREE_PINS="$pins" ${OPENROAD_BIN:-openroad} -no_init -exit flow/eco_route.tcl > "$ECO_LOG.$attempt" 2>&1; then
    cat "$ECO_LOG.$attempt" >> "$ECO_LOG"
    exit 0
  fi
  cat "$ECO_LOG.$attempt" >> "$ECO_LOG"
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$ECO_LOG.$attempt")
  if [ -z "$new" ] || [ "$attempt" -ge 4 ]; then
    echo "eco_route.sh: attempt $attempt failed" >> "$ECO_LOG"
    exit 1
  fi
  echo "$new" >> "$pins"
  attempt=$((attempt + 1))
done
