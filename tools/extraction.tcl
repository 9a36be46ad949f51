# Extraction setup for the router

# Take the extraction engine of the release that the sign-off's extraction runs on. The router's
# current engine adds 0.15 to 0.6 fF to each net under 30 um against it, which made the flow's routed
# setup 0.12 to 0.16 ns more pessimistic than the sign-off's on the same layout.
set_extraction_version e6c046fa
