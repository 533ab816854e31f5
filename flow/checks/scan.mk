.PHONY: scan-shift
scan-shift: ; flow/checks/scan_shift.sh
