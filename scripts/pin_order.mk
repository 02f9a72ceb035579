# pin order of the routed layout, and the ECO layout held to the base layout's pins
ECO_BUILD ?= build/eco/flow
PIN_ORDER ?= doc/pin_order.rst
PIN_ORDER_LAYOUT ?= $(FLOW_BUILD)/9_final.def
PIN_ORDER_FROZEN ?= $(ECO_BUILD)/9_final.def
PIN_ORDER_BUILD ?= build/checks/pin_order

.PHONY: pin-order check-pin-order test-pin-order

pin-order:
	$(PYTHON) scripts/pin_order --write $(PIN_ORDER) $(PIN_ORDER_LAYOUT)

check-pin-order:
	$(PYTHON) scripts/pin_order --check $(PIN_ORDER) --frozen $(PIN_ORDER_FROZEN) $(PIN_ORDER_LAYOUT)

# a list with one position changed and a layout with one pin moved must fail
test-pin-order:
	PIN_ORDER=$(PIN_ORDER) PIN_ORDER_LAYOUT=$(PIN_ORDER_LAYOUT) PIN_ORDER_BUILD=$(PIN_ORDER_BUILD) \
	PYTHON=$(PYTHON) bash tests/pin_order/run.sh
