# unrouted and open nets and router violations, from the routed layout and the router's results
ROUTES_DEF ?= $(FLOW_BUILD)/9_final.def
ROUTES_DRC ?= $(FLOW_BUILD)/9_final_drc.rpt
ROUTES_PENDING_KEY ?= router-violations

# $(call check_routes,DEF,REPORT,PENDING KEY)
check_routes = ROUTES_DEF=$(1) ROUTES_DRC=$(2) ROUTES_PENDING_KEY=$(3) \
	$(ROUTE_CHECK_LAYOUT) scripts/check_routes.tcl

.PHONY: check-routes test-route-check

check-routes:
	$(call check_routes,$(ROUTES_DEF),$(ROUTES_DRC),$(ROUTES_PENDING_KEY))

# copies with a net unrouted or left open, one violation added or a report cut short must fail
test-route-check: $(FLOW_BUILD)/9_final.def
	ROUTES_DEF=$(ROUTES_DEF) ROUTES_DRC=$(ROUTES_DRC) ROUTES_PENDING_KEY=$(ROUTES_PENDING_KEY) \
		ROUTE_CHECK_LAYOUT="$(ROUTE_CHECK_LAYOUT)" ROUTE_CHECK_BUILD=$(FLOW_BUILD)/route_check \
		bash tests/route_check/run.sh
