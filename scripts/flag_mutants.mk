# Every mutant of the rejection flag line must fail the bench's configuration
# run or the control testbench, and the unmutated RTL must pass both.
check-flag-mutants:
	PYTHON=$(PYTHON) scripts/flag_mutants.sh $(BUILD)/flag_mutants
