FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# One ORFS run at a time gets eight threads, whatever the machine has
NUM_CORES := 8

PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SHA256 ?= sha256sum

BUILD := build
