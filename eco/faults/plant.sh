#!/bin/sh
# plants eco/faults/NAME.patch in the patched copy, for the sign-off faults check
set -e
patch=$(pwd)/eco/faults/$1.patch
cd build/eco/src
patch -s -p1 < "$patch"
