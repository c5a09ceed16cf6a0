# bpu_top, base revision: the reference that the final revision is held to
