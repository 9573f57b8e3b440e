# equivalence of two synthesized netlists, in/ref.v and in/net.v below the
# job folder (real path); only exit 0 passes
netlist_equivalence = sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))|' \
    tools/netlist_equivalence.yaml > $(1)/job.yaml && cd $(1) && $(pinned) eqcheck --config job.yaml > run.log 2>&1
