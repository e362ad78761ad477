#!/usr/bin/env bash
# The M6 width check on planted inputs (tests/m6_width/planted.tcl)
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export M6_TEST_OUT=${M6_TEST_OUT:-build/m6_width_test}
openroad -no_init -no_splash -exit tests/m6_width/planted.tcl
