#!/usr/bin/env bash
# Fails when a tool that the build or the checks call is not installed
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
