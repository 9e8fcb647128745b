#!/usr/bin/env bash
# Fails unless every tool of the flow is installed
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
