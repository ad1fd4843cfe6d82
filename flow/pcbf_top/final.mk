# Finishing of pcbf_top
