diff --git a/flow/flow.mk b/flow/flow.mk
index 1850225..782028c 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -65,6 +65,30 @@ endef
 $(eval $(call flow_level,cfe_quad,quad))
 $(eval $(call flow_level,sitka_cfe,top))
 
+# QUAD SLEW ECO
+# The routed quad is timed on its extracted wires, and drivers whose nets read
+# near the slew limit take a larger cell (scripts/quad_eco.tcl). The final
+# stage starts from the result. The routed database stays as
+# 5_route_pre_eco.odb, copied again only after the route stage has rerun, so
+# that a rerun of the ECO alone starts from the router's own database.
+QUAD_ROUTED = $(FLOW_BUILD)/cfe_quad/results/asap7/cfe_quad/base/5_route
+QUAD_STAMPS = $(FLOW_BUILD)/cfe_quad/stamps
+
+$(QUAD_STAMPS)/eco.inputs: view-stamps
+	@$(call view_stamp,$@,scripts/quad_eco.tcl)
+
+$(QUAD_STAMPS)/eco.done: $(QUAD_STAMPS)/eco.inputs $(QUAD_STAMPS)/route.done
+	if [ ! -f $(QUAD_ROUTED)_pre_eco.odb ] || [ $(QUAD_STAMPS)/route.done -nt $(QUAD_ROUTED)_pre_eco.odb ]; then \
+	  cp $(QUAD_ROUTED).odb $(QUAD_ROUTED)_pre_eco.odb; \
+	fi
+	$(call orfs,cfe_quad) run RUN_SCRIPT=$(FLOW_DIR)/scripts/quad_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
+	touch $@
+
+.PHONY: quad-eco
+quad-eco: $(QUAD_STAMPS)/eco.done
+
+$(QUAD_STAMPS)/final.done: $(QUAD_STAMPS)/eco.done
+
 # QUAD VIEWS
 # One session per corner and mode: with both corners loaded, the fast model
 # takes the slow clock-to-output and hides hold misses at the top. Each
