#!/bin/bash
# The release build, run from the checkout's root with an empty build folder:
# one `make signoff` that rebuilds both levels to GDS, signs them off and
# renews their rows of runs/signoff.csv, then both --release runs, the
# top's picture, the hand-off and its read-back. Each command's start, end
# and exit status go to LOGS/times.txt, its output to LOGS/NAME.log.
#   scripts/release.sh LOGS [THREADS]
set -u
logs=${1:?usage: scripts/release.sh LOGS [THREADS]}
threads=${2:-12}
mkdir -p "$logs"
if [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "release: build/ is not empty" >&2
  exit 1
fi

# step NAME COMMAND...: runs COMMAND, logs its times and status, returns it
step() {
  local name=$1
  shift
  echo "$name start $(date -u +%FT%T) $(git rev-parse --short HEAD)" >> "$logs/times.txt"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$name end $(date -u +%FT%T) status $status" >> "$logs/times.txt"
  return $status
}

step make_signoff make -j2 signoff THREADS="$threads" SIGNOFF_RECORD=--record &
make_pid=$!

# the lane's release run once its sign-off has written its report
lane_release() {
  while [ ! -f build/signoff/ckpt_lane/report.json ]; do
    if ! kill -0 $make_pid 2>/dev/null; then
      echo "lane_release: make ended before the lane's sign-off" >> "$logs/times.txt"
      return 1
    fi
    sleep 60
  done
  step lane_release signoff run signoff/ckpt_lane.toml --release -j 3 --out build/signoff/ckpt_lane_release
}
lane_release &
lane_pid=$!

wait $make_pid
make_status=$?
if [ -f build/shiso_ckpt/final.gds ] && [ -f build/signoff/shiso_ckpt/report.json ]; then
  step top_release signoff run signoff/shiso_ckpt.toml --release -j 6 --out build/signoff/shiso_ckpt_release &
  top_pid=$!
  step top_image make top-final-image THREADS="$threads"
  step handoff make handoff THREADS="$threads" HANDOFF_DEPS=
  step handoff_readback make handoff-readback
  wait $top_pid
fi
wait $lane_pid
echo "release: make signoff status $make_status" >> "$logs/times.txt"
exit $make_status
