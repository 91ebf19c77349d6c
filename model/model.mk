# -----------------------------------------------------------------------------
# model.mk    model checks of failover and lookup pipeline
# -----------------------------------------------------------------------------

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) bash $(MODEL_DIR)/check.sh
FAILOVER_M  := $(MODEL_DIR)/failover.m
PIPELINE_M  := $(MODEL_DIR)/pipeline.m

.PHONY: model model-proofs model-counterexamples

model: model-proofs model-counterexamples

# full configurations, each under five minutes on two threads
model-proofs:
	$(MODEL_CHECK) failover_two_failures $(FAILOVER_M) pass
	$(MODEL_CHECK) failover_restore      $(FAILOVER_M) pass FAILURES=1 RESTORES=1
	$(MODEL_CHECK) failover_no_live      $(FAILOVER_M) pass ENGINES=2 RESTORES=1
	$(MODEL_CHECK) pipeline              $(PIPELINE_M) pass

# each rule taken out again must give its counterexample
model-counterexamples:
	$(MODEL_CHECK) failover_without_page_reserve  $(FAILOVER_M) fail:deadlock                    FIX_A_PAGE_RESERVE=false
	$(MODEL_CHECK) failover_without_hold_room     $(FAILOVER_M) fail:deadlock                    FIX_A_HOLD_ROOM=false
	$(MODEL_CHECK) failover_without_restore_wait  $(FAILOVER_M) fail:ownership                   FIX_B_RESTORE_WAIT=false FAILURES=1 RESTORES=1
	$(MODEL_CHECK) failover_without_walk_start    $(FAILOVER_M) fail:"descriptor that has not been written" FIX_C_WALK_START=false
	$(MODEL_CHECK) failover_without_partial_acks  $(FAILOVER_M) fail:"acknowledged packet sent again" FIX_D_PARTIAL_ACKS=false
	$(MODEL_CHECK) failover_without_walk_stop     $(FAILOVER_M) fail:"failed owner"              RULE_5_STOP_WALKS=false
	$(MODEL_CHECK) failover_without_send_boundary $(FAILOVER_M) fail:"descriptor that has not been written" FIX_E_SEND_BOUNDARY=false
	$(MODEL_CHECK) failover_without_rescan        $(FAILOVER_M) fail:"failed owner"              FIX_F_RESCAN=false ENGINES=2 RESTORES=1
	$(MODEL_CHECK) failover_without_head_wait     $(FAILOVER_M) fail:"packet overtakes"          RULE_6_WAIT_AT_HEAD=false
	$(MODEL_CHECK) failover_without_mark_lapse    $(FAILOVER_M) fail:"packet overtakes"          FIX_I_MARK_LAPSE=false
	$(MODEL_CHECK) pipeline_without_bypass_honour $(PIPELINE_M) fail:"pending replay"          RULE_2_BYPASS_HONOUR=false
	$(MODEL_CHECK) pipeline_without_read_pointer  $(PIPELINE_M) fail:order                     FIX_G_HONOUR_AT_READ=false
	$(MODEL_CHECK) pipeline_without_confirm       $(PIPELINE_M) fail:order                     FIX_H_CONFIRM_HONOUR=false
	$(MODEL_CHECK) pipeline_without_mark_lapse    $(PIPELINE_M) fail:order                     FIX_I_MARK_LAPSE=false
