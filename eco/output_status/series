spec.patch
rtl.patch
model.patch
bench.patch
