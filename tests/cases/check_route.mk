ROUTE_CASES ?= build/syn/route_case

# small result folders written here: the clean one must pass, and each planted fault must fail by its message
define route_case
	@rm -rf $(ROUTE_CASES)/$(1) && mkdir -p $(ROUTE_CASES)/$(1)/reports $(ROUTE_CASES)/$(1)/logs
	@printf 'worst slack max %s\nworst slack min %s\n' $(2) $(3) > $(ROUTE_CASES)/$(1)/reports/7_eco.rpt
	@printf '%s' '$(4)' > $(ROUTE_CASES)/$(1)/reports/7_eco_drc.rpt
	@printf '%s\n' '$(5)' > $(ROUTE_CASES)/$(1)/logs/7_eco.log
endef

.PHONY: check-route-fault
check-route-fault:
	$(call route_case,good,2.5,4.1,,done)
	$(call route_case,setup,-3.2,4.1,,done)
	$(call route_case,hold,2.5,-1.0,,done)
	$(call route_case,drc,2.5,4.1,violation type: Short,done)
	$(call route_case,error,2.5,4.1,,[ERROR DRT-0001] stopped)
	$(call route_case,missing,2.5,4.1,,done)
	@rm -f $(ROUTE_CASES)/missing/reports/7_eco.rpt
	@printf '' > $(ROUTE_CASES)/pending
	python3 scripts/check_route.py $(ROUTE_CASES)/good $(ROUTE_CASES)/pending eco
	@for case in setup:"setup slack" hold:"hold slack" drc:"router violations" error:"errors in the eco log" \
	        missing:"is missing"; do \
	    name=$${case%%:*}; says=$${case#*:}; \
	    if python3 scripts/check_route.py $(ROUTE_CASES)/$$name $(ROUTE_CASES)/pending eco > $(ROUTE_CASES)/$$name.txt; then \
	        cat $(ROUTE_CASES)/$$name.txt; echo "check-route-fault: the $$name case passed"; exit 1; fi; \
	    grep -q "$$says" $(ROUTE_CASES)/$$name.txt \
	        || { cat $(ROUTE_CASES)/$$name.txt; echo "check-route-fault: the $$name case failed without '$$says'"; exit 1; }; \
	    echo "check-route-fault: the $$name case failed, as it should"; \
	done
