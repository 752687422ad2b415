# Layout database to DEF, for tools that read DEF only
read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_OUT)
