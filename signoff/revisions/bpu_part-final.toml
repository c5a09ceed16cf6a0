# bpu_part, final revision: delivered in the base revision's outline and pins
[frozen]
start = "build/bpu_part-base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's outline and pins"
