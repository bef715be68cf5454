#!/usr/bin/env bash
# CI stages side by side
#
# CI_CORES=15 THREADS=8 [FUNCTION_JOBS=5] scripts/ci_stages.sh
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off items get what the flow and one simulation leave.
cores=${CI_CORES:-15}
flow=${THREADS:-8}
function_jobs=${FUNCTION_JOBS:-$((cores - flow - 2))}

# stand-ins and their folder, for the cases
makefile=${CI_MAKEFILE:-Makefile}
out=${CI_OUT:-build/ci}

# Stages in order of priority, each with the cores it holds, the stage it
# follows and its make target. A stage starts once the one before it has
# passed and its cores are free, so the stages that follow the flow are
# listed after it and take its cores first. Every stage is named after its
# target.
plan="
eco1-src               1               -              eco1-src
eco2-src               1               eco1-src       eco2-src
compact-place          $flow           eco1-src       compact-place THREADS=$flow
compact                $flow           compact-place  compact THREADS=$flow
eco2                   $flow           compact        eco2 THREADS=$flow
function               $function_jobs  eco2-src       function FUNCTION_JOBS=$function_jobs
compact-check-cases    4               compact        compact-check-cases
eco2-equivalence       4               eco2           eco2-equivalence EQUIVALENCE_THREADS=4
eco2-layout-checks     2               eco2           eco2-layout-checks THREADS=2
eco2-clock-slew        2               eco2           eco2-clock-slew
eco2-scan-flush        2               eco2           eco2-scan-flush SCAN_THREADS=2
eco2-gating            1               eco2           eco2-gating
eco2-check-final       1               eco2           eco2-check-final
eco2-xcheck            2               eco2-src       eco2-xcheck THREADS=2
eco2-reset-random      2               eco2-src       eco2-reset-random THREADS=2
eco2-idle-gates        2               eco2-src       eco2-idle-gates THREADS=2
model-test             1               -              model-test OMP_NUM_THREADS=1
compact-early          2               compact-place  compact-early
compact-check          1               compact-place  compact-check
"

# Sign-off's --early run takes as many jobs as it has CPUs, so it gets a
# set of CPUs of its own size instead of a thread count.
by_affinity=" compact-early "

declare -A need after settings state started
names=()
while read -r name count previous rest; do
  [ -n "$name" ] || continue
  if [ "$count" -lt 1 ] || [ "$count" -gt "$cores" ]; then
    echo "ci: stage $name asks for $count cores, outside 1 to $cores"
    exit 1
  fi
  names+=("$name")
  need[$name]=$count
  after[$name]=$previous
  settings[$name]=$rest
  state[$name]=waiting
done <<< "$plan"

rm -rf "$out"
mkdir -p "$out"
table=$out/stages.txt
begin=$(date +%s)
read -r load1 load5 load15 _ < /proc/loadavg
{
  echo "# CI stages from $(date -u +%FT%TZ), $cores cores, load $load1 $load5 $load15"
  printf "%-22s %5s %6s %6s %7s  %s\n" "# stage" cores start end seconds result
} > "$table"

# the last COUNT CPUs that this script may use
cpu_list() {
  python3 -c 'import os, sys; cpus = sorted(os.sched_getaffinity(0)); print(",".join(map(str, cpus[-int(sys.argv[1]):])))' "$1"
}

# run one stage in the background, its times and exit code in NAME.status
start_stage() {
  local name=$1
  local command=(make --no-print-directory -f "$makefile" ${settings[$name]})
  # Tell make that the stage followed is done, so that the stages side by
  # side never walk the flow's targets and remake the same files at once.
  if [ "${after[$name]}" != - ]; then
    command+=(-o "${after[$name]}")
  fi
  if [[ $by_affinity == *" $name "* ]]; then
    command=(taskset -c "$(cpu_list "${need[$name]}")" "${command[@]}")
  fi
  (
    from=$(date +%s)
    "${command[@]}" > "$out/$name.log" 2>&1 < /dev/null
    code=$?
    echo "$code $from $(date +%s)" > "$out/$name.status"
    exit "$code"
  ) &
  started[$!]=$name
  state[$name]=running
  free=$((free - need[$name]))
  echo "ci: $name started at $(( $(date +%s) - begin )) s, with ${need[$name]} of $cores cores"
}

# log a finished stage and give back its cores
finish_stage() {
  local name=$1 code from to
  read -r code from to < "$out/$name.status" || { code=1; from=$begin; to=$(date +%s); }
  free=$((free + need[$name]))
  if [ "$code" = 0 ]; then
    state[$name]=passed
  else
    state[$name]=failed
  fi
  printf "%-22s %5s %6s %6s %7s  %s\n" "$name" "${need[$name]}" $((from - begin)) $((to - begin)) \
    $((to - from)) "${state[$name]}" >> "$table"
  echo "ci: $name ${state[$name]} in $((to - from)) s"
  if [ "$code" != 0 ]; then
    tail -n 20 "$out/$name.log" | sed "s/^/  $name: /"
  fi
}

# Stop the running stages, every process of each, when CI is stopped.
stop() {
  for pid in "${!started[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  echo "ci: stopped"
  exit 1
}
trap stop INT TERM
set -m

free=$cores
while :; do
  # start what may start, and give up on what follows a failure
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    previous=${after[$name]}
    if [ "$previous" != - ]; then
      case ${state[$previous]} in
        failed | "not run")
          state[$name]="not run"
          printf "%-22s %5s %6s %6s %7s  %s\n" "$name" "${need[$name]}" - - - "not run, $previous did not pass" >> "$table"
          echo "ci: $name not run, since $previous did not pass"
          continue
          ;;
        passed) ;;
        *) continue ;;
      esac
    fi
    if [ "${need[$name]}" -le "$free" ]; then
      start_stage "$name"
    fi
  done

  [ "${#started[@]}" -gt 0 ] || break
  wait -n -p done_pid
  name=${started[$done_pid]}
  unset "started[$done_pid]"
  finish_stage "$name"
done

# A stage left waiting has no path to start, which counts as a failure.
for name in "${names[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    state[$name]="not run"
    printf "%-22s %5s %6s %6s %7s  %s\n" "$name" "${need[$name]}" - - - "not run, never started" >> "$table"
  fi
done

read -r load1 load5 load15 _ < /proc/loadavg
total=$(( $(date +%s) - begin ))
failed=()
for name in "${names[@]}"; do
  [ "${state[$name]}" = passed ] || failed+=("$name")
done
{
  echo "# total $total s, load $load1 $load5 $load15 at the end"
  if [ "${#failed[@]}" = 0 ]; then
    echo "# CI PASS, ${#names[@]} stages passed"
  else
    echo "# CI FAIL, ${#failed[@]} of ${#names[@]} stages did not pass: ${failed[*]}"
  fi
} >> "$table"

echo
cat "$table"
[ "${#failed[@]}" = 0 ]
