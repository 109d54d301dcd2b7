# A flat timing step whose environment comes from a misspelt function, so
# the step runs without it
misspelt-call:
	@$(call flat_evn,SS,func,$(FLAT)/misspelt.txt) $(call timing_run,scripts/flat_timing.tcl,$(FLAT)/misspelt.log)
