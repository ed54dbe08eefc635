lane layout
