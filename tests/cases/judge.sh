# Judge one case of a check by its exit code and a line of its log; sourced
# by the case runners, which keep their own status.
#
#   judge_case LABEL NAME EXPECTED_CODE CODE LINE LOG [-F]
#
# A miss prints a FAIL line and sets status=1. With -F the line is a fixed
# string, else a grep pattern.
judge_case() {
  if [ "$4" -ne "$3" ]; then
    echo "$1: FAIL, case $2 ended with $4 instead of $3"
    status=1
  elif ! grep -q ${7:-} -- "$5" "$6"; then
    echo "$1: FAIL, case $2 ended with $4 but without '$5'"
    status=1
  else
    echo "$1: case $2 ends with $4 on '$5' as it should"
  fi
}
