# SRAM BOARD MODELS
# Top-level runs of the SRAM board model outside CI. Each target passes only
# if its runs end as required, the late phase included, which must fail on
# contention at the FPGA pins alone.
BOARD_BUILD = $(BUILD)/board

.PHONY: board-late-phase board-late-read board-faults board-runs

board-late-phase:
	bash tb/top/board_runs.sh late-phase $(BOARD_BUILD)/late_phase

board-late-read:
	bash tb/top/board_runs.sh late-read $(BOARD_BUILD)/late_read

board-faults:
	bash tb/top/board_runs.sh faults $(BOARD_BUILD)/faults

board-runs: board-late-phase board-late-read board-faults
