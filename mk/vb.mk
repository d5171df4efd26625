# VARIANT B AT THE TOP LEVEL
VB_RUN       := $(PYTHON) tests/run_top.py $(if $(VB_BUILD),--build $(VB_BUILD))
VB_SEEDS     ?= 1
VB_JOBS      ?= 2
VB_SCENARIOS := dl_block dl_stop dl_error dl_frames dl_wrap dl_stop_phase dl_stop_first \
                dl_irq dl_format dl_uncorrectable dl_underrun dl_refused dl_reset_link \
                dl_reset_core dl_reset_device dl_order guide_b dl_release dl_upsets \
                bringup_b bringup_reinit_wait_b bringup_reinit_reset_b bringup_refused_b \
                bringup_trim_core_b bringup_trim_device_b bringup_line_dq_chip0_b \
                bringup_line_dq_chip1_b bringup_line_check_b bringup_line_address_b \
                bringup_line_address_short_b bringup_line_byte_write_b
VB_LONG      := $(VB_SCENARIOS)

# The emulator runs good engines only, with no grant stall and no reset
VB_EMULATED  := dl_block dl_stop dl_error dl_frames dl_wrap dl_stop_phase dl_irq dl_format \
                dl_refused dl_order dl_release

.PHONY: vb-test vb-selfcheck vb-top vb-long

vb-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_hdlc.py

vb-selfcheck:
	for name in $(VB_EMULATED); do \
	  $(MODEL_RUN) swbmodel.gen --scenario $$name --seed $(SEED) --out $(BUILD)/vb/self/$$name --emulate || exit 1; \
	  $(MODEL_RUN) swbmodel.check $(BUILD)/vb/self/$$name || exit 1; \
	done

vb-top:
	$(VB_RUN) ci --variant B --jobs $(VB_JOBS) $(addprefix --seed ,$(VB_SEEDS)) \
	  $(addprefix --scenario ,$(VB_SCENARIOS))

# Release sizes, outside CI
vb-long:
	$(VB_RUN) ci --variant B --long --jobs $(VB_JOBS) $(addprefix --seed ,$(VB_SEEDS)) \
	  $(addprefix --scenario ,$(VB_LONG))
