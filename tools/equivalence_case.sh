#!/bin/sh
# Run the equivalence check on a netlist with one gate changed
#
# tools/equivalence_case.sh NETLIST STAGES SOURCES..

set -u
netlist=$1
stages=$2
shift 2
out=build/eqcheck/bad
mkdir -p "$out"

# change one gate of the good netlist
bad=$out/$(basename "$netlist" .v)_bad.v
python3 tests/cases/equivalence/make_bad_netlist.py "$netlist" "$bad" || exit 1

# Only a difference (1) or no answer (2) counts, since 3 to 5 mean the check never ran.
tools/equivalence.sh "$bad" "$stages" "$@"
status=$?
case $status in
  1|2)
    echo "equivalence case: the changed netlist fails as it should (exit $status)"
    ;;
  0)
    echo "equivalence case: FAIL, the changed netlist passed"
    exit 1
    ;;
  *)
    echo "equivalence case: FAIL, the check did not run (exit $status)"
    exit 1
    ;;
esac
