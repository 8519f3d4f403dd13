#!/usr/bin/env bash
# List the pins that a routing stage found without access point
# Usage: access_pins.sh LOG
# Prints "stage pin" for each DRT-1231 in LOG, with the stage from the last
# "STAGE: wires of" line before it (reroute.tcl). Fails when LOG names no
# such pin, so that any other failure of the stage stops the build.
set -euo pipefail
log=$1
awk '
  /^[A-Za-z0-9_]+: wires of [0-9]+ nets removed/ { stage = $1; sub(/:$/, "", stage) }
  /\[ERROR DRT-1231\] Pin .* does not have access point/ {
    pin = $0
    sub(/.*\[ERROR DRT-1231\] Pin /, "", pin)
    sub(/ does not have access point.*/, "", pin)
    if (stage == "") { print "access_pins: DRT-1231 before any freed wires in " FILENAME > "/dev/stderr"; bad = 1; exit 1 }
    print stage, pin
    found++
  }
  END {
    if (bad) exit 1
    if (!found) { print "access_pins: no pin without access point in " FILENAME > "/dev/stderr"; exit 1 }
  }
' "$log"
