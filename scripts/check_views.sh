#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

views=${VIEWS_DIR:-build/views}
results=${VIEWS_RESULTS:-build/flow/results/asap7/ivrea_srl/base}
tolerance=${VIEWS_TOLERANCE_PS:-5}
threads=2
export VIEWS_PLATFORM=$views/platform.tcl VIEWS_DB=$results/6_final.odb VIEWS_TOLERANCE_PS=$tolerance

usage() {
  echo "usage: $0 abstract LEF | timing CORNER LIBERTY | bad-abstract LEF | bad-timing CORNER LIBERTY" >&2
  exit 2
}

[ -s "$VIEWS_PLATFORM" ] || { echo "missing $VIEWS_PLATFORM" >&2; exit 1; }

abstract() {
  VIEWS_LEF=$1 openroad -no_splash -threads $threads -exit scripts/check_views_abstract.tcl
}

# flat timing of the final database once per corner, then the model in a
# wrapper against it. Both take the models' own constraints, which have no
# drivers, since the models are defined at the block's pins.
timing() {
  local corner=$1 model=$2
  local flat=$views/check/flat_$corner work=${VIEWS_MODEL_WORK:-$views/check/model_$corner}
  export VIEWS_CORNER=$corner VIEWS_SPEF=$views/ivrea_srl_$corner.spef VIEWS_SDC=$views/ivrea_srl_model.sdc
  for file in "$VIEWS_DB" "$model" "${model%.lib}_min.lib" "$VIEWS_SPEF" "$VIEWS_SDC"; do
    [ -s "$file" ] || { echo "missing $file" >&2; exit 1; }
  done
  mkdir -p "$flat" "$work"
  local stale=0
  for file in "$VIEWS_DB" "$VIEWS_SPEF" "$VIEWS_SDC" "$VIEWS_PLATFORM" scripts/check_views_flat.tcl; do
    [ "$flat/ports.tsv" -nt "$file" ] || stale=1
  done
  if [ $stale = 1 ]; then
    rm -f "$flat/ports.tsv"
    VIEWS_CHECK_DIR=$flat openroad -no_splash -threads $threads -exit scripts/check_views_flat.tcl \
      > "$flat/flat.log" 2>&1 || { rm -f "$flat/ports.tsv"; tail -20 "$flat/flat.log"; echo "flat timing at $corner failed" >&2; exit 1; }
    [ -s "$flat/ports.tsv" ] || { echo "flat timing at $corner wrote no port slacks" >&2; exit 1; }
  fi
  VIEWS_FLAT_DIR=$flat VIEWS_CHECK_DIR=$work VIEWS_MODEL=$model VIEWS_MODEL_MIN=${model%.lib}_min.lib \
    sta -no_splash -threads $threads -exit scripts/check_views_model.tcl 2>&1 | tee "$work/model.log"
  grep -q '^VIEWS TIMING PASS' "$work/model.log"
}

# a bad input must fail its check, and for the stated reason
expect_failure() {
  local says=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    cat "$log"
    echo "BAD INPUT PASSED: $*"
    exit 1
  fi
  if ! grep -q -- "$says" "$log"; then
    cat "$log"
    echo "BAD INPUT FAILED WITHOUT '$says': $*"
    exit 1
  fi
  grep -e "$says" -e '^largest' "$log" | head -5
  echo "bad input failed as it must: $*"
}

case ${1:-} in
  abstract)
    [ $# = 2 ] || usage
    abstract "$2"
    ;;
  timing)
    [ $# = 3 ] || usage
    timing "$2" "$3"
    ;;
  bad-abstract)
    # tex_in[0] mirrored from the west edge to the east edge
    [ $# = 2 ] || usage
    mkdir -p "$views/bad"
    awk '$1 == "SIZE" { width = $2 }
      $1 == "PIN" && $2 == "tex_in[0]" { moving = 1 }
      moving && $1 == "RECT" { left = $2; right = $4; $2 = width - right; $4 = width - left; moved = 1 }
      $1 == "END" && $2 == "tex_in[0]" { moving = 0 }
      { print }
      END { if (!moved) exit 1 }' "$2" > "$views/bad/ivrea_srl_moved_pin.lef"
    expect_failure 'port tex_in\[0\] is on the east edge, planned west' "$views/bad/abstract.log" \
      abstract "$views/bad/ivrea_srl_moved_pin.lef"
    ;;
  bad-timing)
    [ $# = 3 ] || usage
    mkdir -p "$views/bad"
    VIEWS_MODEL_WORK=$views/bad/model_$2 expect_failure 'VIEWS TIMING FAIL' "$views/bad/timing_$2.log" timing "$2" "$3"
    ;;
  *)
    usage
    ;;
esac
