# bpu_top, final revision: delivered in the base revision's outline and pins
[frozen]
start = "build/bpu_top-base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's outline and pins"
