FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Every ORFS run gets twelve threads, whatever the machine has, so that a run repeats exactly.
# CI gives its one placement eight, beside the bench.
NUM_CORES := 12

PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SHA256 ?= sha256sum

BUILD := build
