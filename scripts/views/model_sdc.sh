#!/bin/sh
# The standalone SDC without input drivers, for write_timing_model
set -e
grep -q '^set_driving_cell' "$1"
grep -v '^set_driving_cell' "$1" > "$2.part"
mv "$2.part" "$2"
