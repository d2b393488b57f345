ARITH_BUILD := $(BUILD)/arith

.PHONY: test-model
test-model:
	$(PYTHON) tests/model/check_model.py --random 2000

TEST_TARGETS += test-model
