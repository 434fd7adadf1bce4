# ============================================================================
# node.mk  Node build stages
# ============================================================================

.PHONY: node ci-node-place

node:
	@echo "node: stages not written yet" >&2
	@false

ci-node-place:
	@echo "ci-node-place: stages not written yet" >&2
	@false
