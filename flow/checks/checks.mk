.PHONY: fourstate
fourstate: ; flow/checks/fourstate.sh

include flow/checks/timing.mk
include flow/checks/scan.mk
