#!/usr/bin/env bash
# ============================================================================
# require.sh : the flow's own tools are installed
# ============================================================================

# Seen to fail on a bad input: with PATH=/usr/bin:/bin it prints
# "missing: gatesyn laypnr poppy eqcheck signoff openroad sta yosys" and
# exits 1.

missing=()
for tool in gatesyn laypnr poppy eqcheck signoff openroad sta yosys; do
  command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done

if [ ${#missing[@]} -ne 0 ]; then
  echo "missing: ${missing[*]}"
  echo "These come with the machine and cannot be installed by the project."
  exit 1
fi

for tool in gatesyn laypnr poppy eqcheck signoff; do
  echo "$tool: $("$tool" --version 2>&1 | head -1)"
done
