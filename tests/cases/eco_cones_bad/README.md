`layout_bad.v` is the patched layout netlist of `old.v` and `new.v` with the copied gate on `u_case.second`'s D input an OR where the changed netlist has an AND, so `eco/cones.py --verify` must fail on that endpoint. `layout_good.v` is the same patch done right and must pass.
