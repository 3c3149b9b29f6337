# ECO 2, the control of the erasure ahead of the span
