# Widen the outline by 0.48 um
s/^  SIZE 2054\.88 BY 1470\.42 ;/  SIZE 2055.36 BY 1470.42 ;/
