# Ananas-TRG sign-off configuration, final revision

include = ["signoff/ananas_trg.toml"]

# The final revision keeps the pins and outline of the base layout that the same make run routes
[frozen]
start = "build/base/final/ananas_trg.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must keep the outline and pin placement of the signed-off base revision"
