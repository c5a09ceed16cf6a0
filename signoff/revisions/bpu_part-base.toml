# bpu_part, base revision: the reference that the final revision is held to
