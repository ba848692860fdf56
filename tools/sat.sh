#!/bin/bash
# Usage: tools/sat.sh CNF
# Exit 10 with the solution on standard output ("v" lines), 20 when there is none.
proof=$(mktemp)
eqcheck sat "$1" "$proof"
status=$?
rm -f "$proof"
exit $status
