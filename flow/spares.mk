# SPARE CELLS
# Count, reach and utilization of the spare cells in the final layout. The
# bad target passes only when a limit of 1 um stops the report on distance
# alone.
SPARE_PATTERN  = *spare*
# The specification asks for about 200 um.
SPARE_LIMIT_UM = 200
SPARE_REPORT   = $(PYTHON) flow/spare_report.py --def $(STAGE_DIR)/final.def --pattern '$(SPARE_PATTERN)' \
  --lef $(PAD_LEF) $(MACRO_LEF)
SPARE_BAD_LOG  = $(BUILD)/spares_bad.log

.PHONY: spare-report spare-report-bad
spare-report: $(STAGE_DIR)/final.def
	@mkdir -p $(BUILD)
	$(SPARE_REPORT) --limit-um $(SPARE_LIMIT_UM) --json $(BUILD)/spares.json

spare-report-bad: $(STAGE_DIR)/final.def
	@mkdir -p $(BUILD)
	@if $(SPARE_REPORT) --limit-um 1 --json $(BUILD)/spares_bad.json > $(SPARE_BAD_LOG); then \
	  echo "spare report bad case: the report passed"; exit 1; fi
	@if ! grep -q '^FAIL distance: ' $(SPARE_BAD_LOG) || grep '^FAIL' $(SPARE_BAD_LOG) | grep -qv '^FAIL distance: '; then \
	  echo "spare report bad case: failed for another reason"; grep '^FAIL' $(SPARE_BAD_LOG); exit 1; fi
	@grep '^FAIL distance: ' $(SPARE_BAD_LOG)
