# Earlier releases
# Each release is rebuilt from its own commit, checked out as a detached
# worktree under the build folder, by that commit's own make. Release 1.1's
# make signoff-releases builds release 1.0 first and then ECO 1 on it, so
# its worktree holds both. The worktrees have no locked files beside them,
# so their sign-off runs report the lock check as not applicable; the lock
# now names the benches of the current tree.
RELEASES := $(BUILD)/releases
RELEASE_1_0_COMMIT := 0ed549d5d54f89ccdf44a2ffe045ab9ffb2959c8
RELEASE_1_1_COMMIT := 3021cd9b2c4e3bc2a585c87f15835fa72230eca6
RELEASE_THREADS = PORT_THREADS=$(PORT_THREADS) TOP_THREADS=$(TOP_THREADS) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) THREADS=$(THREADS)

.PHONY: release-1.0 release-1.1 release-worktrees release-worktrees-test

# Check out a release into its worktree, or make sure the one there is it
# $(1) folder, $(2) commit
define release_worktree
	@if [ -e $(1) ]; then \
		test "$$(git -C $(1) rev-parse HEAD 2>/dev/null)" = "$(2)" \
			|| { echo "releases: FAIL, $(1) is not a worktree of commit $(2); remove it with git worktree remove --force $(1)"; exit 1; }; \
		test -z "$$(git -C $(1) status --porcelain --untracked-files=no)" \
			|| { echo "releases: FAIL, the worktree $(1) has changes to tracked files"; exit 1; }; \
		echo "releases: reusing the worktree $(1) at $(2)"; \
	else \
		git cat-file -e $(2)^{commit} 2>/dev/null \
			|| { echo "releases: FAIL, commit $(2) is not in this clone; fetch the full history"; exit 1; }; \
		mkdir -p $(dir $(1)); \
		git worktree add --detach $(1) $(2) || { echo "releases: FAIL, git worktree add $(1) $(2)"; exit 1; }; \
	fi
endef

release-worktrees:
	$(call release_worktree,$(RELEASES)/1.0,$(RELEASE_1_0_COMMIT))
	$(call release_worktree,$(RELEASES)/1.1,$(RELEASE_1_1_COMMIT))

# Release 1.0: its make signoff, then its release runs
release-1.0:
	$(call release_worktree,$(RELEASES)/1.0,$(RELEASE_1_0_COMMIT))
	$(MAKE) -C $(RELEASES)/1.0 BUILD=build $(RELEASE_THREADS) signoff
	$(MAKE) -C $(RELEASES)/1.0 BUILD=build THREADS=$(THREADS) release

# Release 1.1: release 1.0 and ECO 1 on it, then the release runs of both
release-1.1:
	$(call release_worktree,$(RELEASES)/1.1,$(RELEASE_1_1_COMMIT))
	$(MAKE) -C $(RELEASES)/1.1 BUILD=build $(RELEASE_THREADS) signoff-releases
	$(MAKE) -C $(RELEASES)/1.1 BUILD=build THREADS=$(THREADS) release release-eco1

# Show that a worktree of another commit is refused
release-worktrees-test:
	@rm -rf $(BUILD)/releases_test
	@mkdir -p $(BUILD)/releases_test
	@git worktree remove --force $(BUILD)/releases_test/1.0 2>/dev/null || true
	@git worktree add --detach $(BUILD)/releases_test/1.0 $(RELEASE_1_1_COMMIT) > $(BUILD)/releases_test/add.log 2>&1 \
		|| { echo "release-worktrees-test: FAIL, no worktree of release 1.1 could be made"; exit 1; }
	@echo "release-worktrees-test: a worktree of release 1.1 in release 1.0's place, which must be refused"
	@if $(MAKE) --no-print-directory RELEASES=$(BUILD)/releases_test release-worktrees > $(BUILD)/releases_test/run.log 2>&1; then \
		echo "release-worktrees-test: FAIL, the wrong worktree was taken"; exit 1; fi
	@grep -m 1 "is not a worktree of commit $(RELEASE_1_0_COMMIT)" $(BUILD)/releases_test/run.log \
		|| { echo "release-worktrees-test: FAIL, refused for another reason, see $(BUILD)/releases_test/run.log"; exit 1; }
	@git worktree remove --force $(BUILD)/releases_test/1.0
	@echo "release-worktrees-test: PASS"
