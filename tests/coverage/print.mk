print-short:
	@echo $(SHORT_TESTS)
