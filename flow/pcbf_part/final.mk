# Finishing of pcbf_part
