# DATA IN and READY TO TRANSFER items queued for the link at a loss, and a DOORBELL the front
# had taken when the link went
TOP_MORE_TESTS += linkloss_egress_queue linkloss_doorbell_taken

RELINK_PLANTED_TARGETS = test-top-linkloss-egress-queue-planted test-top-linkloss-doorbell-taken-planted
TEST_TARGETS += $(RELINK_PLANTED_TARGETS)

.PHONY: $(RELINK_PLANTED_TARGETS)

# A READ sent after the relink counted as open at the loss. Until the front drops the queued
# DATA INs at a loss, the QUEUE STATE check fails first, ahead of the planted frame.
test-top-linkloss-egress-queue-planted: top-short-build
	$(call link_planted,linkloss_egress_queue,plant_loss_new_tag,linkloss_egress_queue: \(QUEUE STATE handed\|[A-Z ]* for tag [0-9]*. open at the link loss\))

# QUEUE STATE's CQ head expected one past the DOORBELL's outcome
test-top-linkloss-doorbell-taken-planted: top-short-build
	$(call link_planted,linkloss_doorbell_taken,plant_doorbell_head,linkloss_doorbell_taken: QUEUE STATE queue 9 CQ head)
