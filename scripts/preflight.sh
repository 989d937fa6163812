#!/usr/bin/env bash
# Tools, modules and kit folders that make signoff needs, checked before the
# flow starts, so that a missing one stops the run at once and by name.
set -uo pipefail

PYTHON=${PYTHON:-python3}
VIEWS_PYTHON=${VIEWS_PYTHON:-python3}
missing=()

for command in bash make git jq patch python3 klayout openroad sta yosys iverilog vvp signoff "$PYTHON" "$VIEWS_PYTHON"; do
  command -v "$command" >/dev/null || missing+=("command $command")
done

# modules of each interpreter: the stage script, the model tests and own
# checks, the view read-back
need_modules() {
  local python=$1
  shift
  command -v "$python" >/dev/null || return 0
  for module in "$@"; do
    "$python" -c "import $module" 2>/dev/null || missing+=("Python module $module for $python")
  done
}
need_modules python3 yaml
need_modules "$PYTHON" pytest klayout.db
need_modules "$VIEWS_PYTHON" klayout.db

[ -f "${FLOW_HOME:-}/Makefile" ] || missing+=("OpenROAD-flow-scripts at FLOW_HOME (${FLOW_HOME:-unset})")
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || missing+=("the IHP SG13G2 kit under PDK_ROOT (${PDK_ROOT:-unset})")

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "preflight: missing $item"
  done
  exit 1
fi
echo "preflight: every tool and module that make signoff calls is there"
