# Register sinks in the score array and normalizer

FANOUT_ODB   ?= $(FINAL_ODB)
FANOUT_LIMIT ?= 24
export FANOUT_LIMIT

.PHONY: fanout-report

fanout-report: $(FANOUT_ODB) $(FLOW_DIR)/fanout_report.tcl $(OR_COMMON) $(LIB_DIR)/.copied
	mkdir -p $(FLOW_LOGS)
	REPORT_ODB=$(FANOUT_ODB) $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/fanout_report.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/fanout_report.log; test $${PIPESTATUS[0]} -eq 0
