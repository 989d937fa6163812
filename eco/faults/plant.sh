#!/bin/sh
# plants eco/faults/NAME.patch in a patched copy (build/eco/src unless given),
# for the sign-off faults check
set -e
patch=$(pwd)/eco/faults/$1.patch
cd "${2:-build/eco/src}"
patch -s -p1 < "$patch"
