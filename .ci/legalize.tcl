# Global placement on rows for the keep-out, tap and supply checks

read_db $::env(GP_DB)

# Legalization alone: the resizing and improvement of detailed placement are left to make place
detailed_placement
check_placement -verbose

# Supply pins of the cells that placement added
global_connect

write_db $::env(LEGAL_DB)
