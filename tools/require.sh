#!/usr/bin/env bash
# the commands that the flow, the checks and CI call, as installed on this team's machines
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout make; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
