# Committed views

`vbw_slice/` holds the abstract LEF and the SS, TT and FF Liberty views of the
routed slice. They are generated files and are not edited. `make
slice-final-views` writes them with `flow/scripts/abstract.tcl` from
`build/vbw_slice/6_final.odb` and its SPEF, one session a view at 8 threads,
and `make slice-commit-views` copies them here. The present copies are the
views of the slice of slice_route_03, which passed sign-off in
signoff_slice_05.

The top's flow reads them (`TOP_SLICE_LEF`, `TOP_SLICE_LIB_SS` and
`TOP_SLICE_LIB_FF`), so it need not wait for the slice's route. The slice's
sign-off holds them equal to the views that its own run builds (`[[rebuilt]]`
in `signoff/vbw_slice.toml`). They carry no header, because they must stay
exactly the generator's output. Refresh and commit them with every change to
the slice.
