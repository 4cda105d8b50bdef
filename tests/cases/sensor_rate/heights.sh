#!/usr/bin/env bash
# Frame height cases: writes the case list heights.txt, or sums up its table
#
#   tests/cases/sensor_rate/heights.sh list > tests/cases/sensor_rate/heights.txt
#   tests/cases/sensor_rate/heights.sh summary build/sensor_rate_heights/results.txt

set -u
narrow_count=60
wide_count=20
tall_height=128
tall_width=11
wide_widths="65 72 73 81 89 97 100 105 113 121 128 129 161 193 257 321 385 449 513 640 769 1017 1024"

case "${1:-}" in
  list)
    echo "# Frame height cases: written by heights.sh in this folder, do not edit"
    echo "# Frames of 8 to 40 lines of 1 to 64 pixels in $narrow_count frames each, and of"
    echo "# wider lines in $wide_count frames each, and frames of 41 to $tall_height lines of 1 to"
    echo "# $tall_width pixels in $narrow_count frames each; one cycle of blanking, noise pixels"
    echo "# name  clk periods (ns)  READ_TILES  plusargs of the probe"
    for height in $(seq 8 40); do
      for width in $(seq 1 64); do
        echo "h${height}_w${width} 11.75,10.0 4,2 +seq=${height}x${width} +count=$narrow_count +quiet"
      done
      for width in $wide_widths; do
        echo "h${height}_w${width} 11.75,10.0 4,2 +seq=${height}x${width} +count=$wide_count +quiet"
      done
    done
    for height in $(seq 41 $tall_height); do
      for width in $(seq 1 $tall_width); do
        echo "h${height}_w${width} 11.75,10.0 4,2 +seq=${height}x${width} +count=$narrow_count +quiet"
      done
    done
    ;;
  summary)
    results=${2:-}
    [ -f "$results" ] || { echo "heights: no table $results" >&2; exit 2; }
    # Rows of the loss table: case, clk, READ_TILES, shape, repeats, pattern, sent, lost, slots, check
    awk '
      $1 ~ /^h[0-9]+_w[0-9]+$/ {
        rows++
        if ($10 != "pass") { bad++; print "heights: case " $1 " at " $2 " ns, READ_TILES " $3 ": " $10 > "/dev/stderr"; next }
        split($4, part, "x"); h = part[1] + 0; w = part[2] + 0
        key = $2 " " h
        periods[$2] = 1; heights[h] = 1
        if ($8 > 0) {
          losing[key] = losing[key] " " w "(" $3 ":" $8 ")"
          if (w > widest[key]) widest[key] = w
        }
        if (!(key in narrowest) || w < narrowest[key]) narrowest[key] = w
      }
      END {
        if (rows == 0) { print "heights: no frame height rows in the table" > "/dev/stderr"; exit 2 }
        printf "%-8s %-6s %-18s %s\n", "clk (ns)", "Lines", "Keeps up from", "Widths that lose (READ_TILES:lost)"
        for (p in periods) for (h = 1; h <= 1024; h++) if (h in heights) {
          key = p " " h
          from = (key in widest) ? widest[key] + 1 : narrowest[key]
          printf "%-8s %-6d %-18s %s\n", p, h, from " pixels", (key in losing) ? losing[key] : "none"
        }
        if (bad > 0) { print "heights: " bad " of " rows " runs failed or did not run" > "/dev/stderr"; exit 1 }
      }' "$results"
    ;;
  *)
    echo "usage: $0 list | summary RESULTS" >&2
    exit 2 ;;
esac
