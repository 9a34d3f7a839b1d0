#!/bin/bash
# Usage: compare_builds.sh BUILD_A BUILD_B
# Fails unless both builds hold the same final database and GDS of both designs.
set -u
status=0
for design in campion_mwpm campion_mwpm_eco; do
  for file in 6_final.odb 6_final.gds; do
    a=$1/$design/$file
    b=$2/$design/$file
    if [ ! -f "$a" ] || [ ! -f "$b" ]; then
      echo "FAIL $design/$file: missing in one build"
      status=1
      continue
    fi
    hash_a=$(sha256sum < "$a" | cut -d' ' -f1)
    hash_b=$(sha256sum < "$b" | cut -d' ' -f1)
    if [ "$hash_a" = "$hash_b" ]; then
      echo "SAME $design/$file $hash_a"
    else
      echo "FAIL $design/$file differs: $hash_a against $hash_b"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "PASS builds identical" || echo "FAIL builds differ"
exit $status
